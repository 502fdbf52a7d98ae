"""Write the design file of a patched copy: every source path moves into the copy."""

import json
import sys


def moved(path, copy):
    if path.startswith(("rtl/", "tb/", "model/", "tests/")):
        return f"{copy}/{path}"
    return path


def main():
    source, copy = sys.argv[1], sys.argv[2]
    design = json.load(open(source))
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["model"] = moved(design["model"], copy)
    bench = design["bench"]
    bench["files"] = [moved(path, copy) for path in bench["files"]]
    bench["data"] = [moved(path, copy) for path in bench["data"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
