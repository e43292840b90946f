# Top-level reference of a release
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write the die, rows, macros and pins of a layout's DEF, and the size and pins "
                                 "of its LEF abstract, as the reference that a later release must drop in for")
parser.add_argument("--def", dest="def_file", required=True, help="the release's final DEF")
parser.add_argument("--lef", required=True, help="the release's LEF abstract")
parser.add_argument("--out-def", required=True)
parser.add_argument("--out-lef", required=True)
parser.add_argument("--source", required=True, help="what the files come from, for their first line")
args = parser.parse_args()


def give_up(text):
    print("top_reference: " + text)
    sys.exit(1)


# Split the DEF into its header lines and its sections
def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        give_up("can't read %s: %s" % (path, error))
    header = []
    sections = {}
    name = None
    for line in lines:
        words = line.split()
        if name is not None:
            if words[:2] == ["END", name]:
                name = None
            else:
                sections[name].append(line)
            continue
        if words and words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                                  "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS"):
            name = words[0]
            sections[name] = []
            continue
        if words and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW"):
            header.append(line)
    return header, sections


header, sections = read_def(args.def_file)
if "PINS" not in sections:
    give_up("no PINS section in %s" % args.def_file)
if not any(line.startswith("DIEAREA") for line in header):
    give_up("no DIEAREA in %s" % args.def_file)
rows = sum(1 for line in header if line.startswith("ROW"))
if rows == 0:
    give_up("no ROW in %s" % args.def_file)

# Keep the macros, which stand where the floorplan fixed them, so that the reference holds cells
macros = [line for line in sections.get("COMPONENTS", []) if re.match(r"\s*- \S+ fakeram\S* .*\+ FIXED", line)]
if not macros:
    give_up("no fixed macro in %s" % args.def_file)

# Group the pins by statement, and note each pin's net
pins = []
statement = []
for line in sections["PINS"]:
    if line.strip().startswith("- "):
        statement = [line]
        pins.append(statement)
    elif statement:
        statement.append(line)
signal_nets = []
supply_nets = []
for statement in pins:
    text = " ".join(statement)
    match = re.match(r"\s*- (\S+) \+ NET (\S+)", text)
    if not match:
        give_up("can't read the pin statement '%s'" % statement[0].strip())
    pin, net = match.groups()
    if "+ SPECIAL" in text:
        use = re.search(r"\+ USE (\S+)", text)
        supply_nets.append((net, pin, use.group(1) if use else "POWER"))
    else:
        signal_nets.append((net, pin))

# Write the DEF: header, die, rows, pins and the nets that they need
with open(args.out_def, "w") as out:
    out.write("# Die, rows, macros and pins of %s, written by scripts/top_reference.py\n" % args.source)
    for line in header:
        out.write(line + "\n")
    out.write("COMPONENTS %d ;\n" % len(macros))
    for line in macros:
        out.write(line + "\n")
    out.write("END COMPONENTS\n")
    out.write("PINS %d ;\n" % len(pins))
    for statement in pins:
        out.write("\n".join(statement) + "\n")
    out.write("END PINS\n")
    out.write("SPECIALNETS %d ;\n" % len(supply_nets))
    for net, pin, use in supply_nets:
        out.write("    - %s ( PIN %s ) + USE %s ;\n" % (net, pin, use))
    out.write("END SPECIALNETS\n")
    out.write("NETS %d ;\n" % len(signal_nets))
    for net, pin in signal_nets:
        out.write("    - %s ( PIN %s ) + USE SIGNAL ;\n" % (net, pin))
    out.write("END NETS\n")
    out.write("END DESIGN\n")
print("top_reference: %s: %d rows, %d macros, %d pins (%d supply)" % (args.out_def, rows, len(macros), len(pins),
                                                                     len(supply_nets)))

# Write the LEF: the header, the macro's size and its pins, without obstructions
try:
    lef_lines = open(args.lef).read().splitlines()
except OSError as error:
    give_up("can't read %s: %s" % (args.lef, error))
kept = []
in_macro = False
in_obs = False
pin_count = 0
for line in lef_lines:
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "MACRO":
        in_macro = True
    if in_macro and words[0] == "OBS":
        in_obs = True
        continue
    if in_obs:
        if words[0] == "END" and len(words) == 1:
            in_obs = False
        continue
    if in_macro and words[0] == "PIN":
        pin_count += 1
    if words[0] == "END" and words[1:] == ["LIBRARY"]:
        kept.append(line)
        break
    kept.append(line)
if pin_count == 0:
    give_up("no PIN in %s" % args.lef)
with open(args.out_lef, "w") as out:
    out.write("# Size and pins of %s, written by scripts/top_reference.py\n" % args.source)
    out.write("\n".join(kept) + "\n")
print("top_reference: %s: %d pins" % (args.out_lef, pin_count))
