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
            elif fields[0] in ("level", "database", "signoff", "inputs", "routed", "parasitics") and len(fields) == 2:
                level[fields[0]] = fields[1]
            else:
                sys.exit(f"ERROR: {path}:{number}: unreadable record '{line.rstrip()}'")
    for key in ("level", "database", "signoff", "inputs", "routed", "parasitics"):
        if key not in level:
            sys.exit(f"ERROR: {path} has no '{key}' record")
    return level


def read_runs(path):
    runs = {}
    with open(path) as file:
        lines = file.read().splitlines()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 5 or len(fields[1]) != 64:
            sys.exit(f"ERROR: {path}:{number}: unreadable row '{line}'")
        runs[(fields[0], fields[1])] = {"run": fields[2], "report": fields[3], "signoff": fields[4]}
    return runs


# The run and sign-off names come from the table, keyed by the database's and the report's SHA-256, so that a
# rebuilt database or a later sign-off run is never handed off under an older name.
def name_run(name, database, digest, signoff, table_path, table, project):
    row = table.get((name, digest))
    # a database that no row knows yet, such as a release run's, is named on the command line
    # (make handoff HANDOFF_RUN_athi_ll="...")
    given = os.environ.get(f"HANDOFF_RUN_{name}", "")
    if row is None and given:
        row = {"run": given, "report": None, "signoff": f"sign-off of {given}"}
    if row is None:
        sys.exit(f"ERROR: no row of {project_path(table_path, project)} names the run that built {database} "
                 f"(level {name}, sha256 {digest}), and HANDOFF_RUN_{name} is not set")
    entry = {"run": row["run"], "signoff": None}

    report = os.path.join(signoff, "report.json") if signoff else ""
    if not report or not os.path.isfile(report):
        if row["signoff"]:
            sys.exit(f"ERROR: {row['signoff']} is named for {name}, but {report or 'no report'} is missing")
        return entry
    with open(report) as file:
        result = json.load(file)
    if digest not in result.get("inputs", {}).values():
        if row["signoff"]:
            sys.exit(f"ERROR: {row['signoff']} is named for {name}, but {report} did not read {database}")
        return entry
    report_digest = sha256(report)
    if row["report"] is not None and report_digest != row["report"]:
        sys.exit(f"ERROR: {report} (sha256 {report_digest}) is not the report of {row['signoff'] or 'a named run'}, "
                 f"which the table gives for {name}")
    entry["signoff"] = {
        "run": row["signoff"],
        "report": project_path(report, project),
        "sha256": report_digest,
        "modified": utc(os.path.getmtime(report)),
        "verdict": result["verdict"],
        "checks_not_passed": {check: value["status"] for check, value in result["checks"].items()
                              if value["status"] not in ("pass", "n/a")},
    }
    return entry


parser = argparse.ArgumentParser()
parser.add_argument("--project", required=True)
parser.add_argument("--home", required=True)
parser.add_argument("records", nargs="+")
args = parser.parse_args()

table_path = os.path.join(args.project, "flow/handoff/runs.tsv")
table = read_runs(table_path)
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

    digest = sha256(database)
    named = name_run(name, database, digest, level["signoff"], table_path, table, args.project)

    # the flow records no commit, so the newest one older than the database stands for it
    built = os.path.getmtime(database)
    commit = git(args.project, "log", "-1", "--format=%H", f"--until={int(built)}", head)
    if not commit:
        sys.exit(f"ERROR: no commit is older than {database}")
    inputs = level["inputs"].split()
    changed = git(args.project, "diff", "--name-only", commit, "--", *inputs).splitlines()
    manifest["levels"][name] = {
        "run": named["run"],
        "signoff": named["signoff"],
        "database": {
            "path": project_path(database, args.project),
            "size": os.path.getsize(database),
            "sha256": digest,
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
