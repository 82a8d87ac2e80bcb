import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name not in ports]
if len(kept) != len(names) - len(ports):
    sys.exit(f"{source}: ports {ports} not all found")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
    if count != 1:
        sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
