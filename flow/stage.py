#!/usr/bin/env python3
"""Runs one flow stage only when its inputs' content changed; reads the inputs, writes STAMP_DIR/NAME.sha256."""
import argparse
import hashlib
import pathlib
import subprocess
import sys


def digest(paths, settings, upstream):
    sha = hashlib.sha256()
    for path in sorted(set(paths)):
        file = pathlib.Path(path)
        if not file.is_file():
            sys.exit(f"stage: input {path} is missing")
        sha.update(path.encode() + b"\0" + file.read_bytes() + b"\0")
    sha.update(settings.encode() + b"\0")
    for stamp in upstream:
        file = pathlib.Path(stamp)
        if not file.is_file():
            sys.exit(f"stage: upstream stamp {stamp} is missing")
        sha.update(file.read_bytes())
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    parser.add_argument("--after", nargs="*", default=[], help="stamps of the stages this one reads")
    parser.add_argument("--outputs", nargs="*", default=[])
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stage: no command after --")

    stamp = pathlib.Path(args.stamps) / f"{args.name}.sha256"
    wanted = digest(args.inputs, args.settings, args.after)
    present = all(pathlib.Path(path).is_file() for path in args.outputs)
    if present and stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"stage {args.name}: inputs unchanged, kept")
        return
    stamp.unlink(missing_ok=True)
    print(f"stage {args.name}: running", flush=True)
    result = subprocess.run(command)
    if result.returncode:
        sys.exit(result.returncode)
    missing = [path for path in args.outputs if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit(f"stage {args.name}: did not write {' '.join(missing)}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")


if __name__ == "__main__":
    main()
