import argparse
import json
import os
import sys

# Sources that the patches may change; the rest stays in the project.
PATCHED = ("rtl/", "model/", "tb/", "tests/")
# The folder of the generated cases, which the bench takes from +cases=.
CASES = "tests/cases"


def moved(path, prefix):
    return prefix + path if path.startswith(PATCHED) else path


def rewrite(value, prefix):
    if isinstance(value, str):
        return moved(value, prefix)
    if isinstance(value, list):
        return [rewrite(item, prefix) for item in value]
    return value


def main():
    parser = argparse.ArgumentParser(description="point design files at the patched sources")
    parser.add_argument("--root", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("designs", nargs="+")
    options = parser.parse_args()
    prefix = os.path.relpath(options.source, options.root) + "/"
    for name in options.designs:
        with open(name) as handle:
            design = json.load(handle)
        for key in ("files", "inc", "model"):
            if key in design:
                design[key] = rewrite(design[key], prefix)
        bench = design.get("bench", {})
        for key in ("files", "inc", "data"):
            if key in bench:
                bench[key] = rewrite(bench[key], prefix)
        # The bench runs from the project's root, so once its cases have moved
        # every run names their folder in the copy.
        cases = [path for path in bench.get("data", []) if path == moved(CASES, prefix) and path != CASES]
        if cases:
            runs = bench.get("plusargs") or [""]
            if not isinstance(runs, list) or not all(isinstance(run, str) for run in runs):
                sys.exit(f"{name}: the bench's plusargs are not a list of strings")
            bench["plusargs"] = [f"{run} +cases={cases[0]}".strip() for run in runs]
        for path in design.get("files", []) + bench.get("files", []):
            if not os.path.exists(os.path.join(options.root, path)):
                sys.exit(f"{name}: {path} does not exist")
        with open(name, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")


if __name__ == "__main__":
    main()
