#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# inputs.py    Digests of the files the released builds read
# ---------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import re
import subprocess
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Scope
# ---------------------------------------------------------------------------

COVERED_FOLDERS  = ["rtl", "tb", "model", "flow", "eco", "compact", "fast", "handoff", "tests"]
EXCLUDED_FOLDERS = ["handoff/1.3", "handoff/2.1", "handoff/3.1"]
EXCLUDED_FILES   = ["tests/release/inputs.py", "tests/release/inputs.txt"]

# Files of the capture mend (releases 1.3, 2.1 and 3.1), which is in work
EXCLUDED_NAMES   = ["eco/rpe_capture_*.patch", "eco/design_1_3.json", "eco/mend.mk", "eco/scripts/mend_*",
                    "fast/design_3_1.json"]
SINGLE_FILES     = ["design.json",
                    "signoff/rpe.toml",
                    "signoff/rpe_eco.toml",
                    "signoff/rpe_metal.toml",
                    "signoff/rpe.limits.toml",
                    "signoff/rpe_eco.limits.toml",
                    "signoff/rpe_metal.limits.toml",
                    "signoff/rpe_compact.toml",
                    "signoff/rpe_compact.limits.toml",
                    "signoff/rpe_fast.toml",
                    "signoff/rpe_fast.limits.toml"]
MAKEFILE         = "Makefile"
MARKER           = "# Releases 1.3, 2.1 and 3.1"

# Only the Makefile text above the marker belongs to the released builds. The list
# names which form was digested, so a marker that appears or vanishes fails.
MAKEFILE_ABOVE   = f'{MAKEFILE} (above "{MARKER}")'
MAKEFILE_WHOLE   = MAKEFILE

# The pending list is shared with the release under development, which may
# list its own open items there. Its rows for every other configuration are
# digested: those are the released ones, which may gain no open item. A row
# whose name could cover a released configuration (such as "*" or "rpe*")
# counts as theirs.
PENDING          = "signoff/pending"
PENDING_ROWS     = f"{PENDING} (rows other than rpe_1_3, rpe_2_1 and rpe_3_1)"
OWN_PENDING      = re.compile(r"^rpe_(1_3|2_1|3_1)(-[^:\s]+)?:")

ROOT             = Path(__file__).resolve().parents[2]
LIST_COMMAND     = "python3 tests/release/inputs.py write tests/release/inputs.txt"
ENTRY            = re.compile(r"^([0-9a-f]{64})  (\S.*)$")


class InputsError(Exception):
    """Scope or list that cannot be read (exit status 2)."""


# ---------------------------------------------------------------------------
# Covered files
# ---------------------------------------------------------------------------

def tracked_files():
    try:
        top = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--show-toplevel"],
                             capture_output=True, check=True, text=True).stdout.strip()
        listing = subprocess.run(["git", "-C", str(ROOT), "ls-files", "-z"],
                                 capture_output=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputsError(f"git ls-files failed in {ROOT}: {error}") from error
    if Path(top).resolve() != ROOT:
        raise InputsError(f"{ROOT} is not the top of a git work tree")
    try:
        paths = [name.decode("utf-8") for name in listing.split(b"\0") if name]
    except UnicodeDecodeError as error:
        raise InputsError(f"tracked path is not UTF-8: {error}") from error
    if not paths:
        raise InputsError("git ls-files lists no file")
    return paths


def under(path, folder):
    return path.startswith(folder + "/")


def in_covered_folder(path):
    return (any(under(path, folder) for folder in COVERED_FOLDERS)
            and not any(under(path, folder) for folder in EXCLUDED_FOLDERS)
            and path not in EXCLUDED_FILES
            and not any(fnmatch.fnmatchcase(path, name) for name in EXCLUDED_NAMES))


def covered_files(tracked):
    """Return the covered tracked files, the Makefile excluded."""
    tracked_set = set(tracked)
    covered = [path for path in tracked if in_covered_folder(path)]
    covered += [path for path in SINGLE_FILES if path in tracked_set]
    for path in covered:
        if "\n" in path or path != path.strip():
            raise InputsError(f"path cannot be written on one line: {path!r}")
    return sorted(set(covered))


# ---------------------------------------------------------------------------
# Digests
# ---------------------------------------------------------------------------

def digest_file(path):
    sha = hashlib.sha256()
    with open(ROOT / path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def digest_makefile():
    """Return the Makefile entry name and the digest of its released part."""
    data = (ROOT / MAKEFILE).read_bytes()
    marker = MARKER.encode()
    kept = []
    for line in data.splitlines(keepends=True):
        if line.startswith(marker):
            return MAKEFILE_ABOVE, hashlib.sha256(b"".join(kept)).hexdigest()
        kept.append(line)
    return MAKEFILE_WHOLE, hashlib.sha256(data).hexdigest()


def digest_pending():
    """Return the digest of the pending list's rows for released configurations."""
    rows = []
    for line in (ROOT / PENDING).read_text(encoding="utf-8").splitlines():
        row = line.strip()
        if not row or row.startswith("#") or OWN_PENDING.match(row):
            continue
        rows.append(row + "\n")
    return hashlib.sha256("".join(rows).encode("utf-8")).hexdigest()


def current_digests(tracked):
    """Return {path: sha256} and the covered files that cannot be read."""
    if MAKEFILE not in tracked:
        raise InputsError(f"{MAKEFILE} is not tracked")
    try:
        name, digest = digest_makefile()
    except OSError as error:
        raise InputsError(f"{MAKEFILE}: {error.strerror}") from error

    digests = {name: digest}
    unreadable = []
    if PENDING not in tracked:
        raise InputsError(f"{PENDING} is not tracked")
    try:
        digests[PENDING_ROWS] = digest_pending()
    except (OSError, UnicodeDecodeError) as error:
        raise InputsError(f"{PENDING}: {error}") from error
    for path in covered_files(tracked):
        try:
            digests[path] = digest_file(path)
        except OSError:
            unreadable.append(path)
    return digests, unreadable


# ---------------------------------------------------------------------------
# List file
# ---------------------------------------------------------------------------

# Relative list paths are taken from the repository root, so the command in
# the list header works from any directory.
def list_path(name):
    path = Path(name)
    return path if path.is_absolute() else ROOT / path


def write_list(name):
    tracked = tracked_files()
    untracked = [path for path in SINGLE_FILES if path not in tracked]
    if untracked:
        raise InputsError(f"single files not tracked: {', '.join(untracked)}")
    digests, unreadable = current_digests(tracked)
    if unreadable:
        raise InputsError(f"cannot read {', '.join(unreadable)}")
    lines = ["# Digests of the files the released builds (1.x, 2.0 and 3.0) and their sign-off read",
             "# Generated by tests/release/inputs.py. Do not edit by hand; regenerate with",
             f"#   {LIST_COMMAND}",
             "# sha256  path"]
    lines += [f"{digests[path]}  {path}" for path in sorted(digests)]
    list_path(name).write_text("\n".join(lines) + "\n", encoding="utf-8")
    makefile = MAKEFILE_ABOVE if MAKEFILE_ABOVE in digests else MAKEFILE_WHOLE
    print(f"wrote {len(digests)} digests to {name} ({makefile})")
    return 0


def read_list(name):
    try:
        text = list_path(name).read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise InputsError(f"cannot read {name}: {error}") from error

    listed = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = ENTRY.match(line)
        if not match:
            raise InputsError(f"unparsable line {number} of {name}: {line!r}")
        digest, path = match.groups()
        if path in listed:
            raise InputsError(f"{path} listed twice in {name}")
        listed[path] = digest

    if not listed:
        raise InputsError(f"{name} lists no file")
    forms = [path for path in listed if path in (MAKEFILE_ABOVE, MAKEFILE_WHOLE)]
    if len(forms) != 1:
        raise InputsError(f"{name} must hold one {MAKEFILE} line, '{MAKEFILE_ABOVE}' or "
                          f"'{MAKEFILE_WHOLE}'; it holds {len(forms)}")
    return listed


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check_list(name):
    listed = read_list(name)
    tracked = tracked_files()
    current, unreadable = current_digests(tracked)
    total = len(listed)
    failures = []

    # Makefile form
    listed_form = next(path for path in listed if path in (MAKEFILE_ABOVE, MAKEFILE_WHOLE))
    current_form = next(path for path in current if path in (MAKEFILE_ABOVE, MAKEFILE_WHOLE))
    if listed_form != current_form:
        state = "now holds" if current_form == MAKEFILE_ABOVE else "no longer holds"
        failures.append(f"marker   {MAKEFILE}: list has '{listed_form}', {MAKEFILE} {state} "
                        f"a line starting with '{MARKER}'")
        del listed[listed_form], current[current_form]

    # Listed files
    for path, digest in sorted(listed.items()):
        if path in current:
            if current[path] != digest:
                failures.append(f"changed  {path}: sha256 {current[path]}, list {digest}")
        elif path in unreadable:
            failures.append(f"missing  {path}: listed, tracked, not readable in the work tree")
        elif path not in tracked:
            failures.append(f"missing  {path}: listed, no longer tracked")
        else:
            failures.append(f"extra    {path}: listed, outside the covered scope")

    # Unlisted files
    for path in sorted(set(current) - set(listed)):
        failures.append(f"new      {path}: tracked and covered, not in the list")
    for path in sorted(set(unreadable) - set(listed)):
        failures.append(f"new      {path}: tracked and covered, not in the list nor readable")

    for line in failures:
        print(line)
    if failures:
        count = f"{len(failures)} mismatch" + ("es" if len(failures) > 1 else "")
        print(f"FAIL release_inputs {count} against {total} listed files")
        return 1
    print(f"PASS release_inputs {total} files")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Digests of the files the released builds read")
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("list", help="digest list, relative to the repository root")
    arguments = parser.parse_args()
    try:
        if arguments.mode == "write":
            return write_list(arguments.list)
        return check_list(arguments.list)
    except InputsError as error:
        print(f"FAIL release_inputs {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
