"""Bound on the path-metric spread of the 133/171/165 trellis, as derived in doc/spec.rst."""
import sys

GENERATORS = (0o133, 0o171, 0o165)
STEP = 126  # largest change of one code bit's term, 2 x 63


def code_bits(state, bit):
    register = [bit] + [(state >> (5 - j)) & 1 for j in range(6)]
    out = []
    for generator in GENERATORS:
        taps = [(generator >> (6 - j)) & 1 for j in range(7)]
        out.append(sum(t * r for t, r in zip(taps, register)) & 1)
    return out


def predecessors():
    table = {}
    for state in range(64):
        for bit in (0, 1):
            table.setdefault((bit << 5) | (state >> 1), []).append((state, code_bits(state, bit)))
    return table


def spread_bound(step=STEP):
    pred = predecessors()
    bound = [[0] * 64 for _ in range(64)]
    for iteration in range(1, 200):
        new = [[0] * 64 for _ in range(64)]
        for a in range(64):
            for c in range(64):
                new[a][c] = max(
                    min(bound[p][q] + step * sum(x != y for x, y in zip(bp, bq)) for q, bq in pred[c])
                    for p, bp in pred[a])
        if new == bound:
            break
        bound = new
    spread = max(max(row) for row in bound)
    compare = 0
    for a in range(64):
        (p, bp), (q, bq) = pred[a]
        distance = sum(x != y for x, y in zip(bp, bq))
        compare = max(compare, bound[p][q] + step * distance, bound[q][p] + step * distance)
    return iteration, spread, compare


if __name__ == "__main__":
    iterations, spread, compare = spread_bound()
    print(f"fixed point after {iterations} steps: spread {spread}, compare operands {compare}")
    # 12-bit modulo metrics order two values correctly only below 2^11
    sys.exit(0 if max(spread, compare) < 2048 else 1)
