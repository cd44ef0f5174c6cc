#!/usr/bin/env python3
"""Extract the rtl folder of a commit into the build folder, once.

    rtl_tree.py COMMIT DEST     prints DEST/rtl

A plain variant that a functional ECO round starts from is laid out from
the RTL as it was (flow/lpm_top/config.mk, PLAIN_RTL_COMMITS). DEST/commit
names the full commit whose tree DEST/rtl holds; the folder is extracted
again when it names another. Exit status 1, and nothing printed, when git
cannot resolve the commit or read its tree, so that synthesis never falls
back to another RTL.
"""
import io
import shutil
import subprocess
import sys
import tarfile
from pathlib import Path


def fail(message):
    print(f"rtl_tree: {message}", file=sys.stderr)
    sys.exit(1)


def git(root, *args):
    result = subprocess.run(["git", "-C", str(root), *args], capture_output=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.decode().strip()}")
    return result.stdout


def main():
    if len(sys.argv) != 3:
        fail("usage: rtl_tree.py COMMIT DEST")
    root = Path(__file__).resolve().parent.parent
    commit = git(root, "rev-parse", "--verify", sys.argv[1] + "^{commit}").decode().strip()
    dest = Path(sys.argv[2])
    stamp = dest / "commit"
    if not (stamp.exists() and stamp.read_text().strip() == commit and (dest / "rtl").is_dir()):
        archive = git(root, "archive", "--format=tar", commit, "rtl")
        staging = dest.with_name(dest.name + ".part")
        shutil.rmtree(staging, ignore_errors=True)
        staging.mkdir(parents=True)
        with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
            tar.extractall(staging)
        if not (staging / "rtl").is_dir():
            fail(f"commit {commit} has no rtl folder")
        (staging / "commit").write_text(commit + "\n")
        shutil.rmtree(dest, ignore_errors=True)
        staging.rename(dest)
    print(dest / "rtl")


if __name__ == "__main__":
    main()
