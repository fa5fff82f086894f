#!/usr/bin/env python3
# ===========================================================================
# rtl_copy.py: renamed copy of the RTL of one release
# ===========================================================================
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import tarfile
import tempfile
import hashlib
import io


def fail(message):
    print(f"RTL COPY FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Copies rtl/ from a commit or the working tree and "
                                             "appends a suffix to every module name in the copy.")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--commit", help="commit whose rtl/ is copied")
source.add_argument("--tree", help="folder copied as it is, normally rtl")
parser.add_argument("--suffix", required=True, help="appended to every module name, for example _r10")
parser.add_argument("--out", required=True, help="folder that receives rtl/")
parser.add_argument("--patch", action="append", default=[], help="unified diff applied before the renaming")
args = parser.parse_args()

# The copy is made in a scratch folder and replaces OUT/rtl only when its
# content differs, so that make rebuilds the benches only then
final = pathlib.Path(args.out)
final.mkdir(parents=True, exist_ok=True)
scratch = tempfile.TemporaryDirectory(dir=final)
out = pathlib.Path(scratch.name)
target = out / "rtl"

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
if args.commit:
    result = subprocess.run(["git", "archive", "--format=tar", args.commit, "rtl"], capture_output=True)
    if result.returncode != 0:
        fail(f"rtl/ of commit {args.commit} can't be read: {result.stderr.decode().strip()}")
    with tarfile.open(fileobj=io.BytesIO(result.stdout)) as archive:
        archive.extractall(out, filter="data")
    label = f"commit {args.commit}"
else:
    tree = pathlib.Path(args.tree)
    if not tree.is_dir():
        fail(f"{tree} is not a folder")
    shutil.copytree(tree, target)
    label = f"working tree {tree}"

files = sorted(target.rglob("*.sv"))
if not files:
    fail(f"no .sv files in rtl/ of the {label}")

# ---------------------------------------------------------------------------
# Patches
# ---------------------------------------------------------------------------
for patch in args.patch:
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(out),
                             "-i", str(pathlib.Path(patch).resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{patch} does not apply to the {label}:\n{result.stdout}{result.stderr}")
    print(f"applied {patch}")

# ---------------------------------------------------------------------------
# Renaming
# ---------------------------------------------------------------------------
declaration = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
modules = set()
for path in files:
    modules.update(declaration.findall(path.read_text()))
if not modules:
    fail(f"no module declarations in rtl/ of the {label}")

# Whole words only, and never a port or member name after a dot
name = re.compile(r"(?<![.\w$`])(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
for path in files:
    text = path.read_text()
    path.write_text(name.sub(lambda match: match.group(1) + args.suffix, text))

renamed = set()
for path in files:
    renamed.update(declaration.findall(path.read_text()))
expected = {module + args.suffix for module in modules}
if renamed != expected:
    fail(f"renaming left {sorted(renamed ^ expected)}")

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
digest = hashlib.sha256()
for path in sorted(target.rglob("*")):
    if path.is_file():
        digest.update(str(path.relative_to(out)).encode() + b"\0" + path.read_bytes())
stamp = final / "rtl.sha"
if stamp.exists() and stamp.read_text().strip() == digest.hexdigest() and (final / "rtl").is_dir():
    print(f"{final}/rtl is up to date with the {label}")
else:
    shutil.rmtree(final / "rtl", ignore_errors=True)
    shutil.move(str(target), str(final / "rtl"))
    stamp.write_text(digest.hexdigest() + "\n")
    print(f"copied {len(files)} files of the {label} to {final}/rtl, {len(modules)} modules renamed with {args.suffix}")
