#!/usr/bin/env python3
# usage: manifest.py check REPORT FILE...
#        manifest.py write FOLDER SOURCES LEVEL=REPORT... [--variant NAME VARIANT/LEVEL=DATABASE...]
# check fails unless sign-off read every FILE, by its sha256 among the report's inputs.
# write lists every file of FOLDER with the sources of the tab-separated SOURCES table
# (file, level, how it was made, then its sources) in FOLDER/manifest.json. After --variant it also names
# the variant and its databases, for the ECO both its own and the base's.

import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def fail(message):
    print(f"FAIL manifest: {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    # from the checkout's root, as sign-off gives them
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read sign-off report {path}: {error}")
    for key in ("name", "verdict", "inputs"):
        if key not in report:
            fail(f"sign-off report {path} has no {key}")
    return report


def check(report_path, files):
    report = read_report(report_path)
    judged = set(report["inputs"].values())
    unknown = [path for path in files if sha256(path) not in judged]
    for path in unknown:
        read = [name for name in report["inputs"] if os.path.basename(name) == os.path.basename(path)]
        print(f"manifest: {shown(path)} is not the file that sign-off {report['name']} read"
              + (f" ({', '.join(read)})" if read else ""))
    if unknown:
        fail(f"{len(unknown)} inputs differ from those of the sign-off run in {shown(os.path.dirname(report_path))}")


def git(*arguments):
    try:
        return subprocess.run(["git", "-C", ROOT, *arguments], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(arguments)} failed: {error}")


def write(folder, sources_table, entries):
    reports, variant, databases = entries, None, []
    if "--variant" in entries:
        at = entries.index("--variant")
        if len(entries) < at + 3:
            fail("--variant needs a name and at least one VARIANT/LEVEL=DATABASE")
        reports, variant, databases = entries[:at], entries[at + 1], entries[at + 2:]

    signoff = {}
    for entry in reports:
        level, _, path = entry.partition("=")
        report = read_report(path)
        signoff[level] = {
            "folder": shown(os.path.dirname(path)),
            "verdict": report["verdict"],
            "release": report.get("release"),
            "signoff_version": report.get("version"),
            "report_sha256": sha256(path),
        }

    made = {}
    with open(sources_table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                fail(f"cannot read line of {sources_table}: {line.strip()}")
            file, level, made_by, sources = fields[0], fields[1], fields[2], fields[3:]
            if level not in signoff:
                fail(f"{file} is of level {level}, which has no sign-off report")
            made[file] = (level, made_by, sources)

    files = []
    for directory, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(directory, name)
            relative = os.path.relpath(path, folder)
            if relative == "manifest.json":
                continue
            if relative not in made:
                fail(f"{relative} has no entry in {sources_table}")
            level, made_by, sources = made.pop(relative)
            files.append({
                "file": relative,
                "level": level,
                "sha256": sha256(path),
                "bytes": os.path.getsize(path),
                "made_by": made_by,
                "sources": [{"path": shown(source), "sha256": sha256(source)} for source in sources],
            })
    if made:
        fail(f"listed but not written: {', '.join(sorted(made))}")
    files.sort(key=lambda entry: entry["file"])

    manifest = {
        "generated_by": "scripts/handoff/manifest.py",
        "checkout": {
            "commit": git("rev-parse", "HEAD").strip(),
            "local_changes": git("status", "--porcelain", "--untracked-files=no") != "",
        },
        "signoff": signoff,
    }
    if variant:
        manifest["variant"] = variant
        manifest["databases"] = []
        for entry in databases:
            name, _, path = entry.partition("=")
            database_variant, _, level = name.partition("/")
            if not path or not level:
                fail(f"cannot read database entry {entry}, which must be VARIANT/LEVEL=DATABASE")
            manifest["databases"].append({"level": level, "variant": database_variant, "path": shown(path),
                                          "sha256": sha256(path)})
    manifest["files"] = files
    with open(os.path.join(folder, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    print(f"manifest: {len(files)} files listed in {os.path.join(folder, 'manifest.json')}")


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) >= 5 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        fail("usage: manifest.py check REPORT FILE... | manifest.py write FOLDER SOURCES LEVEL=REPORT...")


main()
