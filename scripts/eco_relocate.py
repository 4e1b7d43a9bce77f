import json
import os
import sys

# The bench runs from the project's root, where design.json's paths and the
# bench's case files count from. In the patched copy they are pointed into the
# copy, so that its runs read its own RTL, bench and cases.
source = sys.argv[1]
path = os.path.join(source, "design.json")
with open(path) as file:
    design = json.load(file)


def moved(name):
    if not os.path.exists(os.path.join(source, name)):
        sys.exit(f"eco_relocate.py: {name} is not in {source}")
    return os.path.join(source, name)


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")

cases = '"tests/cases/'
found = 0
for name in design["bench"]["files"]:
    with open(name) as file:
        text = file.read()
    found += text.count(cases)
    with open(name, "w") as file:
        file.write(text.replace(cases, f'"{source}/tests/cases/'))
if found == 0:
    sys.exit("eco_relocate.py: the bench reads no file under tests/cases")
