from pathlib import Path

FLAVOURS = ("R", "L", "SL")


# The kit's behavioural cell models come in the regular threshold only, so the other two are
# renamed copies written into the scratch folder. Fill, decap and tap cells of a routed netlist
# come in every threshold too, so the empty models are copied as well.
def cell_models(cell_dir, out):
    sources = sorted(p for p in Path(cell_dir).glob("*.v") if p.name != "dff.v")
    if not sources:
        return []
    models = []
    for flavour in FLAVOURS:
        for source in sources:
            text = source.read_text()
            if flavour != "R":
                text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            target = Path(out) / "cells" / f"{flavour}_{source.name}"
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
            models.append(target)
    return models
