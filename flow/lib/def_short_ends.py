#!/usr/bin/env python3
# ============================================================================
# def_short_ends.py : wire groups with end extensions as two-point paths
# ============================================================================

import re
import sys

VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATEMENT_ENDS = {"NEW", "+", ";", "-"}


# ---------------------------------------------------------------- wiring
# KLayout's DEF reader starts a new path at a point with an explicit extension
# and joins an end segment shorter than half the wire width into the segment
# beside it, taking the outer point's extension for the joined end. The router
# ends some wires with a 3 nm stub of extension 0, and such an end lost the
# default extension of the segment before it. Every segment of a group that
# holds an explicit extension is written here as a path of two points, which
# KLayout reads as the database has it.
def rewrite_net(tokens):
    """Returns the net's tokens and the number of point groups split."""
    output = []
    splits = 0
    position = 0
    count = len(tokens)

    while position < count:
        token = tokens[position]
        if token not in ("ROUTED", "FIXED", "COVER", "NEW"):
            output.append(token)
            position += 1
            continue

        # statement head
        layer = tokens[position + 1]
        output.extend([token, layer])
        position += 2
        style = []
        while tokens[position] in ("TAPER", "TAPERRULE", "STYLE"):
            size = 1 if tokens[position] == "TAPER" else 2
            style.extend(tokens[position:position + size])
            position += size
        output.extend(style)

        points = []
        explicit = []
        sources = []
        x = y = None
        while position < count and tokens[position] not in STATEMENT_ENDS:
            token = tokens[position]

            if token == "(":
                # one group of points, after the point it goes on from
                texts = []
                sources = [None] * len(points)
                while position < count and tokens[position] == "(":
                    end = tokens.index(")", position)
                    words = tokens[position + 1:end]
                    if words[0] != "*":
                        x = int(words[0])
                    if words[1] != "*":
                        y = int(words[1])
                    texts.append(tokens[position:end + 1])
                    # A repeated point stays one point with the later extension.
                    if points and points[-1] == (x, y):
                        explicit[-1] = words[2:]
                        sources[-1] = len(texts) - 1
                    else:
                        points.append((x, y))
                        explicit.append(words[2:])
                        sources.append(len(texts) - 1)
                    position = end + 1

                cut_after = {}
                if len(points) > 2 and any(explicit):
                    splits += 1
                    cut_after = {sources[cut]: cut for cut in range(1, len(points) - 1)}
                for number, text in enumerate(texts):
                    output.extend(text)
                    if number in cut_after:
                        cut = cut_after[number]
                        cut_x, cut_y = points[cut]
                        output.extend(["NEW", layer, *style, "(", str(cut_x), str(cut_y), *explicit[cut], ")"])
                points = points[-1:]
                explicit = explicit[-1:]
                continue

            # A patch of the router (RECT) keeps its place at the point before it.
            if token == "RECT":
                end = tokens.index(")", position)
                output.extend(tokens[position:end + 1])
                position = end + 1
                continue

            if token in ("VIRTUAL", "MASK"):
                raise SystemExit(f"error: {token} in a routed net is not handled")

            # via: the wire goes on from the via's place on its other layer
            match = VIA_LAYERS.match(token)
            if not match:
                raise SystemExit(f"error: via {token} names no pair of layers")
            lower, upper = f"M{match.group(1)}", f"M{match.group(2)}"
            output.append(token)
            position += 1
            if position < count and tokens[position] in ORIENTS:
                output.append(tokens[position])
                position += 1
            if layer == lower:
                layer = upper
            elif layer == upper:
                layer = lower
            else:
                raise SystemExit(f"error: via {token} does not touch {layer}")
            points = points[-1:]
            explicit = [[] for _ in points]

    return output, splits


# ---------------------------------------------------------------- file
def write_net(out, tokens):
    line = "   "
    for token in tokens:
        if len(line) > 90 and token in ("(", "NEW", "+"):
            out.write(line + "\n")
            line = "     "
        line += " " + token
    out.write(line + "\n")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: def_short_ends.py IN_DEF OUT_DEF")
    in_def, out_def = sys.argv[1:]

    nets = 0
    splits = 0
    section = None
    with open(in_def) as source, open(out_def, "w") as out:
        words = []
        lines = []
        for line in source:
            if section != "nets":
                out.write(line)
                if line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END NETS"):
                if words:
                    raise SystemExit("error: the last net has no closing ';'")
                out.write(line)
                section = "done"
                continue
            words.extend(line.split())
            lines.append(line)
            if words and words[-1] == ";":
                rewritten, count = rewrite_net(words)
                if count:
                    write_net(out, rewritten)
                    splits += count
                else:
                    out.writelines(lines)
                nets += 1
                words = []
                lines = []

    if section != "done":
        raise SystemExit(f"error: no complete NETS section in {in_def}")
    print(f"def_short_ends: {nets} nets read, {splits} point groups written as two-point paths")


if __name__ == "__main__":
    main()
