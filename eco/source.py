import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model", "tests/unit", "tests/cases"]


def prefixed(path, root):
    copied = any(path == folder or path.startswith(folder + "/") for folder in COPIED)
    return f"{root}/{path}" if copied else path


# a file list of the copy names the copied files, and reads its nested lists from the copy too
def write_list(source, target, root):
    lines = []
    for line in Path(source).read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("-f "):
            line = "-f " + prefixed(stripped[3:].strip(), root)
        elif stripped and not stripped.startswith(("#", "//", "+", "-", "$")):
            line = prefixed(stripped, root)
        lines.append(line)
    Path(target).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--design", required=True, help="design file of the copy")
    parser.add_argument("patches", nargs="+")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder)

    for patch in arguments.patches:
        result = subprocess.run(["patch", "-d", str(out), "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-r", "-", "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco source: {patch} does not apply")

    root = str(out)
    write_list(out / "rtl" / "files.f", out / "rtl" / "files.f", root)
    # the lists of the copy, which include those of unit benches that a patch adds
    for unit_list in sorted((out / "tests" / "unit").glob("*/*.f")):
        write_list(unit_list, unit_list, root)

    design = json.loads(Path("design.json").read_text())
    design["files"] = [prefixed(path, root) for path in design["files"]]
    design["inc"] = [prefixed(path, root) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [prefixed(path, root) for path in bench["files"]]
    bench["inc"] = [prefixed(path, root) for path in bench["inc"]]
    design["model"] = prefixed(design["model"], root)
    Path(arguments.design).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
