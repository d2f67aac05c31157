#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires, for a proof without them."""
import re
import sys

port, source, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
head = text.index(");") + 1
ports = text[:head]
names = re.sub(r"\s+", " ", ports)
if not re.search(r"[(,]\s*%s\s*[,)]" % re.escape(port), names):
    sys.exit("drop_outputs: %s is no port of %s" % (port, source))
ports = re.sub(r",\s*%s(\s*[,)])" % re.escape(port), r"\1", ports)
ports = re.sub(r"\(\s*%s\s*,\s*" % re.escape(port), "(", ports)
body = text[head:]
body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, body, count=1)
if count != 1:
    sys.exit("drop_outputs: no output declaration of %s in %s" % (port, source))
open(target, "w").write(ports + body)
print("drop_outputs: %s is a wire in %s" % (port, target))
