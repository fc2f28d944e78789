#!/usr/bin/env python3
import glob
import hashlib
import json
import os
import re
import signal
import subprocess
import sys

usage = """usage: flow_stamp.py state STAMPS SPEC...
       flow_stamp.py write STAMPS STAGE DIGEST SPEC...
       flow_stamp.py status STAMPS SPEC...
SPEC: --stage NAME --output FILE [--after STAGE] [--file PATH]... [--var NAME=VALUE]... [--tool NAME]..."""


def fail(message):
    print("flow stamps: " + message, file=sys.stderr)
    sys.exit(1)


def digest_bytes(data):
    return hashlib.sha256(data).hexdigest()[:16]


def digest_file(path):
    try:
        with open(path, "rb") as stream:
            return digest_bytes(stream.read())
    except OSError as error:
        fail(f"cannot read input {path}: {error.strerror}")


def relative(path):
    full = os.path.abspath(path)
    here = os.getcwd() + os.sep
    return full[len(here):] if full.startswith(here) else full


def parse_spec(words):
    stages = []
    index = 0
    while index < len(words):
        option = words[index]
        if index + 1 >= len(words):
            fail(f"{option} without a value")
        value = words[index + 1]
        index += 2
        if option == "--stage":
            stages.append({"name": value, "output": None, "after": None, "files": [], "vars": [], "tools": []})
            continue
        if not stages:
            fail(f"{option} before the first --stage")
        stage = stages[-1]
        if option == "--output":
            stage["output"] = value
        elif option == "--after":
            stage["after"] = value or None
        elif option == "--file":
            stage["files"].append(value)
        elif option == "--var":
            if "=" not in value:
                fail(f"--var {value} has no '='")
            stage["vars"].append(value.split("=", 1))
        elif option == "--tool":
            stage["tools"].append(value)
        else:
            fail(f"unknown option {option}")
    names = [stage["name"] for stage in stages]
    for stage in stages:
        if stage["output"] is None:
            fail(f"stage {stage['name']} has no --output")
        if stage["after"] and stage["after"] not in names[:names.index(stage["name"])]:
            fail(f"stage {stage['name']} comes after {stage['after']}, which is not an earlier stage")
    return stages


# a tool's version, or for the flow scripts the digest of their text and the platform's settings
tool_cache = {}


def tool_version(name):
    if name in tool_cache:
        return tool_cache[name]
    commands = {"yosys": ["yosys", "-V"], "openroad": ["openroad", "-version"], "klayout": ["klayout", "-v"]}
    if name == "flow-scripts":
        home = os.environ.get("FLOW_HOME")
        if not home:
            fail("FLOW_HOME is not set, so the flow scripts cannot be hashed")
        platform = os.path.join(home, "platforms", os.environ.get("PLATFORM", "asap7"))
        paths = [os.path.join(home, "Makefile")]
        paths += glob.glob(os.path.join(home, "scripts", "**", "*"), recursive=True)
        paths += glob.glob(os.path.join(platform, "*"))
        paths += glob.glob(os.path.join(platform, "openRoad", "**", "*"), recursive=True)
        paths += glob.glob(os.path.join(platform, "yoSys", "**", "*"), recursive=True)
        combined = hashlib.sha256()
        for path in sorted(path for path in paths if os.path.isfile(path)):
            combined.update(os.path.relpath(path, home).encode() + b" " + digest_file(path).encode() + b"\n")
        version = combined.hexdigest()[:16]
    elif name in commands:
        try:
            result = subprocess.run(commands[name], capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"cannot read the version of {name}: {error}")
        lines = (result.stdout + result.stderr).strip().splitlines()
        if result.returncode != 0 or not lines:
            fail(f"{' '.join(commands[name])} ended with code {result.returncode}")
        version = " ".join(lines[0].split())
    else:
        fail(f"unknown tool {name}")
    tool_cache[name] = version
    return version


# the rule of a stage's output and its recipe lines, as written in the makefiles
def recipe_digest(output):
    target = re.compile(r"^\$\(FLOW_RESULTS\)/" + re.escape(output) + r"\s*:")
    found = []
    for path in sorted(glob.glob("mk/*.mk")):
        with open(path) as stream:
            lines = stream.read().splitlines()
        for number, line in enumerate(lines):
            if target.match(line):
                rule = [line.rstrip()]
                for following in lines[number + 1:]:
                    if not following.startswith("\t") and not rule[-1].endswith("\\"):
                        break
                    rule.append(following.rstrip())
                found.append((path, rule))
    if len(found) != 1:
        fail(f"{len(found)} rules for $(FLOW_RESULTS)/{output} in mk/*.mk, expected one")
    path, rule = found[0]
    return path, digest_bytes("\n".join(rule).encode())


def design_digest(path):
    try:
        with open(path) as stream:
            design = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    keys = ["top", "files", "inc", "defines", "language", "verilog"]
    return digest_bytes(json.dumps({key: design.get(key) for key in keys}, sort_keys=True).encode())


# one line per input: kind, name, value
def manifest(stage, digests):
    lines = []
    if stage["after"]:
        lines.append(("after", stage["after"], digests[stage["after"]]))
    path, recipe = recipe_digest(stage["output"])
    lines.append(("recipe", path, recipe))
    for name in stage["files"]:
        name = relative(name)
        if os.path.basename(name) == "design.json":
            lines.append(("design", name, design_digest(name)))
        else:
            lines.append(("file", name, digest_file(name)))
    for name, value in stage["vars"]:
        lines.append(("var", name, " ".join(value.split())))
    for name in stage["tools"]:
        lines.append(("tool", name, tool_version(name)))
    return lines


def manifest_digest(lines):
    return digest_bytes("".join(f"{kind} {name} {value}\n" for kind, name, value in lines).encode())


def current(stages):
    manifests = {}
    digests = {}
    for stage in stages:
        lines = manifest(stage, digests)
        manifests[stage["name"]] = lines
        digests[stage["name"]] = manifest_digest(lines)
    return manifests, digests


def read_stamp(stamps, name):
    path = os.path.join(stamps, name)
    if not os.path.isfile(path):
        return None, {}
    recorded = None
    entries = {}
    with open(path) as stream:
        for line in stream.read().splitlines():
            parts = line.split(" ", 2)
            if parts[0] == "digest" and len(parts) == 2:
                recorded = parts[1]
            elif len(parts) == 3:
                entries[(parts[0], parts[1])] = parts[2]
    return recorded, entries


def reasons(stage, lines, entries, stale):
    found = []
    now = {(kind, name): value for kind, name, value in lines}
    for (kind, name), value in now.items():
        if (kind, name) not in entries:
            found.append(f"{name} is a new input")
        elif entries[(kind, name)] != value:
            if kind == "after":
                found.append(f"{name} is stale" if name in stale else f"{name} ran again")
            elif kind == "var":
                found.append(f"{name} was '{entries[(kind, name)]}', is '{value}'")
            elif kind == "tool":
                found.append(f"{name} version changed")
            elif kind == "recipe":
                found.append(f"its recipe in {name} changed")
            else:
                found.append(f"{name} changed")
    for kind, name in entries:
        if (kind, name) not in now:
            found.append(f"{name} is no longer an input")
    return found


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("state", "write", "status"):
        fail(usage)
    command = sys.argv[1]
    stamps = sys.argv[2]

    if command == "write":
        if len(sys.argv) < 5:
            fail(usage)
        name, expected = sys.argv[3], sys.argv[4]
        stages = parse_spec(sys.argv[5:])
        manifests, digests = current(stages)
        if name not in digests:
            fail(f"no stage {name}")
        if digests[name] != expected:
            fail(f"the inputs of {name} changed while it ran, so its stamp is not written and it stays stale")
        os.makedirs(stamps, exist_ok=True)
        path = os.path.join(stamps, name)
        with open(path + ".new", "w") as stream:
            for kind, key, value in manifests[name]:
                stream.write(f"{kind} {key} {value}\n")
            stream.write(f"digest {digests[name]}\n")
        os.replace(path + ".new", path)
        return

    stages = parse_spec(sys.argv[3:])
    manifests, digests = current(stages)
    stale = set()
    for stage in stages:
        recorded, _ = read_stamp(stamps, stage["name"])
        if recorded != digests[stage["name"]]:
            stale.add(stage["name"])

    if command == "state":
        print(" ".join(f"{stage['name']}:{digests[stage['name']]}:{'stale' if stage['name'] in stale else 'fresh'}"
                       for stage in stages))
        return

    results = os.environ.get("FLOW_RESULTS", "")
    width = max(len(stage["name"]) for stage in stages)
    for stage in stages:
        name = stage["name"]
        recorded, entries = read_stamp(stamps, name)
        missing = results and not os.path.exists(os.path.join(results, stage["output"]))
        if recorded is None:
            text = "stale: never stamped"
        elif name in stale:
            text = "stale: " + ", ".join(reasons(stage, manifests[name], entries, stale) or ["stamp unreadable"])
        elif missing:
            text = f"up to date, but {stage['output']} is missing and will be made again"
        else:
            text = "up to date"
        print(f"{name:<{width}}  {text}")


signal.signal(signal.SIGPIPE, signal.SIG_DFL)
main()
