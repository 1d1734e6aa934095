import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ["rtl", "tb", "model"]


def prefixed(path, root):
    return f"{root}/{path}" if path.split("/")[0] in COPIED else path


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
    lines = []
    for line in Path("rtl/files.f").read_text().splitlines():
        stripped = line.strip()
        if stripped and not stripped.startswith(("#", "//")):
            line = prefixed(stripped, root)
        lines.append(line)
    (out / "rtl" / "files.f").write_text("\n".join(lines) + "\n")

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
