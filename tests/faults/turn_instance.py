#!/usr/bin/env python3
# usage: turn_instance.py DEF INSTANCE ORIENT
import re
import sys

path, instance, orient = sys.argv[1:4]
text = open(path).read()

# The component keeps its origin and takes the new orientation, as a macro
# placed by hand with the wrong flip would.
name = re.escape(instance).replace(r"\[", r"\\\[").replace(r"\]", r"\\\]")
pattern = re.compile(r"^(\s*- " + name + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)( ;)$", re.M)
hits = pattern.findall(text)
if len(hits) != 1:
    sys.exit(f"turn_instance: {instance} found {len(hits)} times in {path}, wants once")
if hits[0][1] == orient:
    sys.exit(f"turn_instance: {instance} is already {orient}")
open(path, "w").write(pattern.sub(lambda match: match.group(1) + orient + match.group(3), text))
print(f"{instance}: {hits[0][1]} turned to {orient}")
