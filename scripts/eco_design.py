import json
import sys

# sign-off reads design.json's paths from the project's root, so the patched
# copy's description gets its folder in front of every path
source, target = sys.argv[1:]
folder = source.rsplit("/", 1)[0]
design = json.load(open(source))


def moved(paths):
    return [f"{folder}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["spec"] = f"{folder}/{design['spec']}"
design["model"] = f"{folder}/{design['model']}"
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"][key])
with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
