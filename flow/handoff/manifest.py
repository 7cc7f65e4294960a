import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(project, *args):
    result = subprocess.run(["git", "--no-optional-locks", "-C", project, *args],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"ERROR: git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def utc(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def project_path(path, project):
    relative = os.path.relpath(os.path.abspath(path), os.path.abspath(project))
    return os.path.abspath(path) if relative.startswith("..") else relative


def in_project(text, project):
    return text.replace(os.path.abspath(project) + "/", "")


def read_records(path):
    level = {"files": {}}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "file" and len(fields) == 3:
                level["files"][fields[1]] = fields[2]
            elif fields[0] in ("level", "database", "inputs", "routed", "parasitics") and len(fields) == 2:
                level[fields[0]] = fields[1]
            else:
                sys.exit(f"ERROR: {path}:{number}: unreadable record '{line.rstrip()}'")
    for key in ("level", "database", "inputs", "routed", "parasitics"):
        if key not in level:
            sys.exit(f"ERROR: {path} has no '{key}' record")
    return level


parser = argparse.ArgumentParser()
parser.add_argument("--project", required=True)
parser.add_argument("--home", required=True)
parser.add_argument("records", nargs="+")
args = parser.parse_args()

head = git(args.project, "rev-parse", "HEAD")
manifest = {
    "generator": "flow/handoff/manifest.py, run by make handoff",
    "written": utc(datetime.datetime.now().timestamp()),
    "checkout": {
        "commit": head,
        "subject": git(args.project, "log", "-1", "--format=%s", head),
        "modified": git(args.project, "status", "--porcelain", "--untracked-files=no").splitlines(),
    },
    "levels": {},
    "files": [],
}

listed = {}
for path in args.records:
    level = read_records(path)
    name = level["level"]
    database = level["database"]
    if not os.path.isfile(database):
        sys.exit(f"ERROR: database {database} of {name} is missing")

    # the flow records no commit, so the newest one older than the database stands for it
    built = os.path.getmtime(database)
    commit = git(args.project, "log", "-1", "--format=%H", f"--until={int(built)}", head)
    if not commit:
        sys.exit(f"ERROR: no commit is older than {database}")
    inputs = level["inputs"].split()
    changed = git(args.project, "diff", "--name-only", commit, "--", *inputs).splitlines()
    manifest["levels"][name] = {
        "database": {
            "path": project_path(database, args.project),
            "size": os.path.getsize(database),
            "sha256": sha256(database),
            "modified": utc(built),
            "commit": commit,
            "commit_subject": git(args.project, "log", "-1", "--format=%s", commit),
            "commit_rule": "the newest commit older than the database file",
            "inputs_changed_since": changed,
        },
        "routed": level["routed"],
        "parasitics": in_project(level["parasitics"], args.project),
    }
    for file, origin in level["files"].items():
        if file in listed:
            sys.exit(f"ERROR: {file} is recorded by {listed[file]} and {name}")
        listed[file] = name
        path = os.path.join(args.home, file)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"ERROR: {file} of {name} is missing or empty in {args.home}")
        manifest["files"].append({"name": file, "level": name, "size": os.path.getsize(path),
                                  "sha256": sha256(path), "origin": in_project(origin, args.project)})

    copy = [entry for entry in manifest["files"] if entry["name"] == f"{name}.odb"]
    if not copy or copy[0]["sha256"] != manifest["levels"][name]["database"]["sha256"]:
        sys.exit(f"ERROR: {name}.odb in {args.home} is not a copy of {database}")

present = sorted(file for file in os.listdir(args.home) if file != "MANIFEST")
unlisted = [file for file in present if file not in listed]
if unlisted:
    sys.exit(f"ERROR: files that no level recorded: {' '.join(unlisted)}")

manifest["files"].sort(key=lambda entry: entry["name"])
with open(os.path.join(args.home, "MANIFEST"), "w") as file:
    json.dump(manifest, file, indent=2)
    file.write("\n")
for entry in manifest["files"]:
    print(f"{entry['sha256']}  {entry['size']:>11}  {entry['name']}")
