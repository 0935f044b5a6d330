#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

MANIFEST = "manifest.txt"
SOURCED = re.compile(r"^\s*source\s+(\S+)", re.M)


class Failure(Exception):
    pass


def say(verdict, text):
    print(f"{verdict}  {'handoff':<12} {text}")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# COMMIT
# The views may have been built at an earlier commit than the checkout's, so the manifest names
# the checkout and says whether it has uncommitted changes.
def checkout():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"the commit can't be read: {error}")
    return commit + (" with uncommitted changes" if changes else "")


# WRITE
def write(folder, build, names):
    folder = Path(folder)
    lines = [f"# commit {checkout()}", f"# build {build}"]
    for name in names:
        path = folder / name
        if not path.is_file():
            raise Failure(f"{path} is missing")
        lines.append(f"{digest(path)}  {name}")
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    say("INFO", f"{folder / MANIFEST}: {len(names)} files, {lines[0][2:]}")


# CHECK
def read_manifest(folder):
    path = Path(folder) / MANIFEST
    if not path.is_file():
        raise Failure(f"no {path}")
    listed = {}
    header = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = re.fullmatch(r"# (commit|build) (.+)", line)
        entry = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if found:
            header[found.group(1)] = found.group(2)
        elif entry:
            listed[entry.group(2)] = entry.group(1)
        else:
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
    for key in ("commit", "build"):
        if key not in header:
            raise Failure(f"{path} names no {key}")
    return header, listed


def check(folder, names):
    folder = Path(folder)
    header, listed = read_manifest(folder)
    failures = []
    for name in names:
        if name not in listed:
            failures.append(f"{name} is not in the manifest")
    for name, expected in listed.items():
        path = folder / name
        if not path.is_file():
            failures.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            failures.append(f"{name} is empty")
        elif digest(path) != expected:
            failures.append(f"{name} differs from its manifest hash")
        elif name.endswith(".sdc"):
            # A mode's SDC sources the shared constraints by their path in the checkout.
            for sourced in SOURCED.findall(path.read_text()):
                if not sourced.startswith("/") and sourced not in listed:
                    failures.append(f"{name} sources {sourced}, which is not handed off")
    for failure in failures:
        say("FAIL", failure)
    if failures:
        say("FAIL", f"{len(failures)} of {len(listed)} files fail, build {header['build']}, commit {header['commit']}")
        return 1
    say("PASS", f"{len(listed)} files present, not empty and as hashed, build {header['build']}, commit {header['commit']}")
    return 0


# SELF-TEST
# A good folder must pass, and an empty, missing, changed or unlisted view must each fail.
def selftest():
    names = ["wvac/wvac.v", "wvac/wvac_SS.lib", "constraints/wvac_func.sdc", "constraints/environment.sdc"]
    text = {"constraints/wvac_func.sdc": "source constraints/environment.sdc\n"}

    def empty(folder):
        (folder / "wvac/wvac.v").write_text("")
        return names

    def missing(folder):
        (folder / "wvac/wvac_SS.lib").unlink()
        return names

    def changed(folder):
        (folder / "wvac/wvac.v").write_text("module other;\n")
        return names

    def unsourced(folder):
        write(folder, "selftest", names[:-1])
        return names[:-1]

    def unlisted(folder):
        return names + ["wvac/wvac.lef"]

    def unwritten(folder):
        (folder / MANIFEST).unlink()
        return names

    cases = [("good folder", 0, lambda folder: names), ("empty view", 1, empty), ("missing view", 1, missing),
             ("changed view", 1, changed), ("sourced SDC not handed off", 1, unsourced),
             ("view not in the manifest", 1, unlisted), ("no manifest", 1, unwritten)]
    root = Path(tempfile.mkdtemp(prefix="handoff_selftest."))
    failed = 0
    try:
        for index, (label, expected, spoil) in enumerate(cases):
            folder = root / str(index)
            for name in names:
                (folder / name).parent.mkdir(parents=True, exist_ok=True)
                (folder / name).write_text(text.get(name, f"{name}\n"))
            write(folder, "selftest", names)
            required = spoil(folder)
            try:
                status = check(folder, required)
            except Failure as error:
                say("FAIL", str(error))
                status = 1
            verdict = "PASS" if status == expected else "FAIL"
            failed += verdict == "FAIL"
            print(f"selftest {verdict}: {label}, check ended {status}, expected {expected}")
    finally:
        shutil.rmtree(root)
    print(f"selftest: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check", "selftest"])
    parser.add_argument("folder", nargs="?")
    parser.add_argument("names", nargs="*")
    parser.add_argument("--build")
    arguments = parser.parse_intermixed_args()
    try:
        if arguments.action == "selftest":
            return selftest()
        if not arguments.folder or not arguments.names:
            raise Failure("give the hand-off folder and the files it must hold")
        if arguments.action == "write":
            if not arguments.build:
                raise Failure("write needs --build")
            write(arguments.folder, arguments.build, arguments.names)
            return 0
        return check(arguments.folder, arguments.names)
    except Failure as error:
        say("FAIL", f"could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
