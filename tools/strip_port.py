"""Copy a flat netlist with one output port turned into an inner wire."""

import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
header_end = text.index(");")
header = re.sub(r"\s*\b%s,\n" % re.escape(port), "\n", text[:header_end])
header = re.sub(r",\s*\b%s\s*$" % re.escape(port), "", header)
body = re.sub(r"\boutput(\s+\[[0-9]+:[0-9]+\])?\s+%s;" % re.escape(port), r"wire\1 %s;" % port, text[header_end:])
sys.stdout.write(header + body)
