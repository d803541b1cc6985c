import subprocess
import time
from pathlib import Path

INCLUDES = Path(__file__).resolve().parent.parent / "tests/common"


class RunError(Exception):
    pass


def write_file_list(out, files, extra_lines=()):
    path = Path(out) / "files.f"
    path.write_text(f"+incdir+{INCLUDES}\n" + "".join(f"{f}\n" for f in files) + "".join(f"{line}\n" for line in extra_lines))
    return path


# A command with its output in LOG; a command that does not start or does not end in time raises RunError.
def run(command, log, cwd, timeout=None, env=None):
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout,
                                    env=env).returncode
    except subprocess.TimeoutExpired:
        raise RunError(f"{Path(log).name}: no end within {timeout} s")
    except OSError as error:
        raise RunError(f"{command[0]} did not start ({error})")
    return status, time.time() - start
