"""Copy of a DEF with every via that it defines renamed by a prefix.

python3 flow/vce/rename_vias.py PREFIX IN.def OUT.def
"""

import re
import sys

prefix, source, target = sys.argv[1:]
with open(source) as stream:
    text = stream.read()

section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
if not section:
    sys.exit(f"rename_vias: no VIAS section in {source}")
names = re.findall(r"^\s*- (\S+)", section.group(1), re.M)
if not names:
    sys.exit(f"rename_vias: the VIAS section of {source} is empty")

# Definitions and uses alike: a via name stands alone between spaces
pattern = re.compile(r"(?<=[ \t])(" + "|".join(re.escape(name) for name in names) + r")(?=[ \t\n;])")
renamed, count = pattern.subn(lambda match: prefix + match.group(1), text)
with open(target, "w") as stream:
    stream.write(renamed)
print(f"rename_vias: {len(names)} vias renamed at {count} places")
