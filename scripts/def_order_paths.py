#!/usr/bin/env python3
import argparse
import os
import re
import sys

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(\s+-?\d+)?\s*\)")


class Unreadable(Exception):
    pass


# PATHS
# A path is the text of one ROUTED or NEW element: a layer, then points, and
# perhaps a via or a rectangle. Its points are kept with every '*' filled in.
class Path:
    def __init__(self, text):
        self.text = text.strip()
        self.points = []
        x = y = None
        for match in POINT.finditer(self.text):
            x = x if match.group(1) == "*" else int(match.group(1))
            y = y if match.group(2) == "*" else int(match.group(2))
            if x is None or y is None or match.group(3):
                raise Unreadable(f"cannot read the path '{self.text[:80]}'")
            self.points.append((x, y))
        if not self.points:
            raise Unreadable(f"no point in the path '{self.text[:80]}'")

    # A plain wire of two or more points, which can be written the other way.
    def reversible(self):
        fields = POINT.sub(" ", self.text).split()
        return len(self.points) > 1 and len(fields) in (1, 2) and (len(fields) == 1 or fields[1] == "TAPER")

    def reversed(self):
        head = POINT.sub(" ", self.text).split()
        text = " ".join(head) + " " + " ".join(f"( {x} {y} )" for x, y in reversed(self.points))
        return Path(text)


# Each path after the first should start on a point that an earlier path
# already has. The database reader joins a path only at its start, so a path
# that begins where only later paths reach is left apart from them, and the
# extraction then reads an open that the metal does not have. A wire that
# goes on straight from the end of an earlier wire on its layer is merged
# with it, and the point between them is lost, so the branches that start
# at that point are put ahead of such a continuation.
def direction(start, end):
    return ((end[0] > start[0]) - (end[0] < start[0]), (end[1] > start[1]) - (end[1] < start[1]))


def layer(path):
    return path.text.split()[0]


def order(paths):
    done = [paths[0]]
    known = set(paths[0].points)
    wire_ends = set()

    def note(path):
        known.update(path.points)
        if path.reversible():
            wire_ends.add((path.points[-1], layer(path), direction(path.points[-2], path.points[-1])))

    def continues(path):
        return path.reversible() and (path.points[0], layer(path), direction(path.points[0], path.points[1])) in wire_ends

    note(paths[0])
    rest = paths[1:]
    changed = False
    while rest:
        starts = [index for index, path in enumerate(rest) if path.points[0] in known]
        pick = next((index for index in starts if not continues(rest[index])), starts[0] if starts else None)
        if pick is None:
            pick = next((index for index, path in enumerate(rest)
                         if path.reversible() and path.points[-1] in known), None)
            if pick is not None:
                rest[pick] = rest[pick].reversed()
        if pick is None:
            pick = 0
        if pick != 0:
            changed = True
        path = rest.pop(pick)
        done.append(path)
        note(path)
    return done, changed


def rewrite(net_text):
    head, keyword, body = net_text.partition("+ ROUTED")
    if not keyword:
        return net_text, False
    end = body.rstrip()
    if not end.endswith(";"):
        raise Unreadable(f"net does not end with ';': {net_text[:80]}")
    body = end[:-1]
    # Options after the routing (+ SOURCE, + USE and the like) stay behind it.
    tail = ""
    option = re.search(r"\n\s*\+\s*(?!ROUTED)[A-Z]", body)
    if option:
        body, tail = body[:option.start()], body[option.start():]
    paths = [Path(text) for text in re.split(r"\bNEW\b", body)]
    ordered, changed = order(paths)
    if not changed:
        return net_text, False
    lines = [head + keyword + " " + ordered[0].text]
    lines += [f"      NEW {path.text}" for path in ordered[1:]]
    return "\n".join(lines) + tail + " ;\n", True


def main():
    parser = argparse.ArgumentParser(description="Order the routing paths of each net of a DEF so that every "
                                                 "path starts where an earlier one reaches.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    nets = changed = 0
    section = False
    ended = False
    net = None
    try:
        with open(args.source) as source, open(args.target + ".part", "w") as target:
            for line in source:
                if not section:
                    target.write(line)
                    section = line.startswith("NETS ")
                    continue
                if ended:
                    target.write(line)
                    continue
                if net is None:
                    if line.startswith("END NETS"):
                        ended = True
                        target.write(line)
                        continue
                    if not line.lstrip().startswith("- "):
                        raise Unreadable(f"cannot read '{line.strip()[:80]}' in NETS")
                    net = line
                else:
                    net += line
                if net.rstrip().endswith(";"):
                    text, moved = rewrite(net)
                    target.write(text)
                    nets += 1
                    changed += moved
                    net = None
        if not section or not ended:
            raise Unreadable("no complete NETS section")
    except (OSError, Unreadable) as error:
        print(f"def_order_paths: {args.source}: {error}")
        if os.path.exists(args.target + ".part"):
            os.remove(args.target + ".part")
        return 1
    os.replace(args.target + ".part", args.target)
    print(f"def_order_paths: {nets} nets, {changed} with their paths ordered again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
