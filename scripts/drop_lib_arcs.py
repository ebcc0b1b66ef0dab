"""Write a copy of a timing model without any arc at one port.

The views step gives the copy to its arc check, which must then fail: the
check's own test on a bad input. Every timing group inside the port's pin
group goes, and every other timing group whose related pin is the port.
Usage: drop_lib_arcs.py MODEL PORT COPY
"""
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("drop_lib_arcs: unbalanced group at %d" % start)


def main():
    model, port, copy = sys.argv[1:]
    text = open(model).read()
    pin = re.search(r'\n *pin\("%s"\) \{' % re.escape(port), text)
    if not pin:
        raise SystemExit("drop_lib_arcs: no pin %s in %s" % (port, model))
    pin_end = group_end(text, pin.start())
    spans = []
    for timing in re.finditer(r"\n *timing\(\) \{", text):
        end = group_end(text, timing.start())
        inside = pin.start() < timing.start() < pin_end
        related = 'related_pin : "%s";' % port in text[timing.start():end]
        if inside or related:
            spans.append((timing.start(), end))
    if not spans:
        raise SystemExit("drop_lib_arcs: %s has no arc at %s" % (model, port))
    for start, end in reversed(spans):
        text = text[:start] + text[end:]
    open(copy, "w").write(text)
    print("drop_lib_arcs: %d timing groups at %s dropped" % (len(spans), port))


main()
