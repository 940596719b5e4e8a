#!/usr/bin/env python3
# ==============================================================================
# rank_positions.py : late endpoints grouped by pipeline rank position
# ==============================================================================
"""Groups the listing of endpoint_slack.tcl by rank position of a lane.

    rank_positions.py LISTING [LISTING_2]

Each line gives the position, its lane rank (Specification, Section 4.3),
the worst slack and the number of endpoints below 0 ns in LISTING, the depth
(combinational cells) of the worst path, and, with LISTING_2, the worst slack
and depth of the same position there. With one listing every position in it
is given; with two, those short (below 0 ns) in the first. Both lanes count as one position.
Scan data pins and scan ports form positions of their own. A listing line
that cannot be read stops the script.
"""

import re
import sys

# Register name (after the lane) -> (position, lane rank); arrays of stages
# are split by their flattened index
STAGED = [
    (r"u_atan\.[xyz]_q\[(\d+)\]", lambda i: (f"arctangent stage {i // 20 + 1}", 4 + i // 20)),
    (r"u_fusion\.u_divider\.remainder_q\[(\d+)\]", lambda i: (f"divider stage {i // 8}", 21 + i // 8)),
    (r"u_fusion\.u_divider\.partial_q\[(\d+)\]", lambda i: (f"divider stage {i // 16}", 21 + i // 16)),
    (r"u_fusion\.u_divider\.divisor_q\[(\d+)\]", lambda i: (f"divider stage {i // 8}", 21 + i // 8)),
]
PLAIN = [
    (r"u_acc\.sample_q\[(\d+)\]", None),
    (r"u_acc\.(cosine|sine)_q", ("accumulator sums", 2)),
    (r"u_atan\.(magnitude|folded_sine|half_turn)_q", ("arctangent fold", 3)),
    (r"u_atan\.g_stage\[9\]\.g_result\.(phase|modulation)_q", ("arctangent stage 9", 12)),
    (r"u_unwrap\.(beat_phase|minimum)_q", ("unwrapper beat", 13)),
    (r"u_unwrap\.(scaled_beat)_q", ("unwrapper scaled beat", 14)),
    (r"u_unwrap\.(unwrapped_phase)_q", ("unwrapper fringe order", 15)),
    (r"u_height\.(square|linear|offset|curvature)_q", ("height first rank", 16)),
    (r"u_height\.(quadratic|base)_q", ("height quadratic term", 17)),
    (r"u_height\.(height)_q", ("height sum", 18)),
    (r"u_fusion\.(weighted_height)_q", ("fusion weighted height", 19)),
    (r"u_fusion\.(weighted_sum|weight_sum)_q", ("fusion weighted sum", 20)),
    (r"result_(height|confidence)_q\[(\d+)\]", ("result ranks", 30)),
]


def position(endpoint):
    pin = endpoint.rsplit("/", 1)[-1] if "/" in endpoint else ""
    if endpoint.startswith("scan_out") or pin == "SCD":
        return ("scan ports and chain heads", None)
    name = re.sub(r"^u_lane[01]\.", "", endpoint)
    for pattern, rule in STAGED:
        match = re.match(pattern, name)
        if match:
            return rule(int(match.group(1)))
    for pattern, rule in PLAIN:
        if re.match(pattern, name):
            if rule is None:
                return ("accumulator sample", 0)
            return rule
    return (re.sub(r"\[\d+\]|\$_\w+", "", endpoint.rsplit("/", 1)[0]), None)


def read(path):
    positions = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"rank_positions.py: {path}:{number}: unread line")
            slack, depth, endpoint = float(fields[0]), int(fields[1]), fields[2]
            key = position(endpoint)
            worst, count, worst_depth = positions.get(key, (None, 0, 0))
            if worst is None or slack < worst:
                worst, worst_depth = slack, depth
            positions[key] = (worst, count + (slack < 0), worst_depth)
    return positions


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    first = read(sys.argv[1])
    second = read(sys.argv[2]) if len(sys.argv) == 3 else {}
    print(f"{'position':34s} {'rank':>4s} {'slack':>7s} {'ends':>5s} {'depth':>5s}"
          + (f" {'slack 2':>7s} {'depth 2':>7s}" if second else ""))
    for key, (worst, count, depth) in sorted(first.items(), key=lambda item: item[1][0]):
        if second and count == 0:
            continue
        name, rank = key
        line = f"{name:34s} {rank if rank is not None else '-':>4} {worst:7.3f} {count:5d} {depth:5d}"
        if second:
            other = second.get(key)
            line += f" {other[0]:7.3f} {other[2]:7d}" if other else f" {'above':>7s} {'-':>7s}"
        print(line)


if __name__ == "__main__":
    main()
