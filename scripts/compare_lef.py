# LEF drop-in check

import argparse
import sys

parser = argparse.ArgumentParser(description="Hold a block's LEF abstract to the size, pins and pin shapes of another")
parser.add_argument("--lef", required=True, help="the abstract to check")
parser.add_argument("--reference", required=True, help="the abstract that it must drop in for")
args = parser.parse_args()

misses = []


def miss(text):
    misses.append(text)
    print("MISS: " + text)


def give_up(text):
    print("LEF_SAME FAIL: " + text)
    sys.exit(1)


# Read the size and each pin's direction, use and shapes
def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        give_up("can't read %s: %s" % (path, error))
    macro = {"name": None, "size": None, "pins": {}}
    pin = None
    layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and macro["name"] is None:
            macro["name"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": set()}
            macro["pins"][words[1]] = pin
            layer = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].add((layer,) + tuple(round(float(word), 4) for word in words[1:5]))
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
    if macro["name"] is None or macro["size"] is None or not macro["pins"]:
        give_up("%s has no macro with a size and pins" % path)
    return macro


lef = read_lef(args.lef)
reference = read_lef(args.reference)
print("Comparing %s with %s" % (args.lef, args.reference))

# Compare the outline
if lef["size"] == reference["size"]:
    print("ok: size %.3f x %.3f um" % lef["size"])
else:
    miss("size %.3f x %.3f um, the reference has %.3f x %.3f um" % (lef["size"] + reference["size"]))

# Compare the pins
for name in sorted(set(reference["pins"]) - set(lef["pins"])):
    miss("pin %s of the reference is missing" % name)
for name in sorted(set(lef["pins"]) - set(reference["pins"])):
    miss("pin %s is not in the reference" % name)
same = 0
for name in sorted(set(lef["pins"]) & set(reference["pins"])):
    pin = lef["pins"][name]
    other = reference["pins"][name]
    if pin["direction"] != other["direction"] or pin["use"] != other["use"]:
        miss("pin %s is %s %s, the reference's %s %s" % (name, pin["direction"], pin["use"], other["direction"], other["use"]))
    elif pin["shapes"] != other["shapes"]:
        miss("pin %s has %d shapes, %d of them unlike the reference's" %
             (name, len(pin["shapes"]), len(pin["shapes"] - other["shapes"])))
    else:
        same += 1
print("ok: %d of %d pins with the reference's direction, use and shapes" % (same, len(reference["pins"])))

if misses:
    print("LEF_SAME FAIL: %d differences" % len(misses))
    sys.exit(1)
print("LEF_SAME PASS")
