"""Design description of release 1.1 on the patched copy of the tree."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="release 1.0 design description")
    parser.add_argument("--tree", required=True, help="patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # point every source of the copy at its patched file
    def moved(path):
        copied = os.path.join(args.tree, path)
        if not os.path.exists(copied):
            raise SystemExit(f"design_json: {copied} is not in the patched copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # read the patched cases, since every run starts at the project root
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_json: wrote {args.out} from {args.design} on {args.tree}")


if __name__ == "__main__":
    main()
