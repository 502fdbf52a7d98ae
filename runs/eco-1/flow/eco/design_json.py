"""Write the design file of a patched copy: every source path moves into the copy, and
the bench gets the extra runs given after the copy's folder."""

import json
import sys


def moved(path, copy):
    if path.startswith(("rtl/", "tb/", "model/", "tests/")):
        return f"{copy}/{path}"
    return path


def main():
    source, copy = sys.argv[1], sys.argv[2]
    tests = sys.argv[3:]
    design = json.load(open(source))
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["model"] = moved(design["model"], copy)
    bench = design["bench"]
    bench["files"] = [moved(path, copy) for path in bench["files"]]
    bench["data"] = [moved(path, copy) for path in bench["data"]]
    bench["plusargs"] += [test for test in tests if test not in bench["plusargs"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
