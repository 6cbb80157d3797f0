#!/usr/bin/env python3
# prints the scan_en lead and hold in ns that the test document's section Protocol gives the tester
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "doc/test.rst"
try:
    lines = open(path, encoding="utf-8").read().splitlines()
except OSError as error:
    sys.exit(f"{path} not read: {error}")


def is_rule(line):
    return re.fullmatch(r"([=~^-])\1{2,}", line) is not None


# a section runs from its underlined title to the next title
start = None
for number in range(len(lines) - 1):
    if lines[number] == "Protocol" and is_rule(lines[number + 1]):
        start = number + 2
        break
if start is None:
    sys.exit(f"{path} has no section Protocol")
end = len(lines)
for number in range(start, len(lines) - 1):
    if lines[number].strip() and is_rule(lines[number + 1]) and not is_rule(lines[number]):
        end = number
        break
text = " ".join(" ".join(lines[start:end]).split())

times = []
for phrase in ("before the first capture edge", "after the last capture edge"):
    found = re.findall(r"at least (\d+(?:\.\d+)?) ns " + phrase, text)
    if len(found) != 1:
        sys.exit(f"{path}, section Protocol, states {len(found)} times for scan_en at 0 '{phrase}', not one")
    times.append(found[0])
print(*times)
