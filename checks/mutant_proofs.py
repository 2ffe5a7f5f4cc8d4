#!/usr/bin/env python3
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "mutant_proofs.json"
WRAPPERS = ROOT / "checks" / "mutant_proofs"
WORK = ROOT / "build" / "checks" / "mutant_proofs"
TIME_LIMIT = 600


def mutant_file(case, folder):
    mutate = case["mutate"]
    text = (ROOT / mutate["file"]).read_text()
    found = text.count(mutate["find"])
    if found != 1:
        raise ValueError(f"{mutate['file']} holds the text to change {found} times, not once")
    header = f"module {mutate['module']} ("
    if text.count(header) != 1:
        raise ValueError(f"{mutate['file']} has no single header '{header}'")
    text = text.replace(mutate["find"], mutate["replace"])
    text = text.replace(header, f"module {mutate['module']}_mutant (")
    path = folder / (Path(mutate["file"]).stem + "_mutant.sv")
    path.write_text(text)
    return path


def job_file(case, sources, folder):
    names = " ".join(path.name for path in sources)
    parameters = "".join(f" -G {key}={value}" for key, value in case.get("parameters", {}).items())
    options = ["mode prove"]
    if case.get("multiclock"):
        options.append("multiclock on")
    if "depth" in case:
        options.append(f"depth {case['depth']}")
    # the copies are flattened so that every register gets the zero start, and the sampled clocks of
    # clk2fflogic get it as well
    script = [
        f"read_slang {names} --top {case['top']}{parameters}",
        f"prep -flatten -top {case['top']}",
        "memory_map",
        "opt -fast",
    ]
    if case.get("multiclock"):
        script.append("clk2fflogic")
    script.append("setundef -zero -init")
    lines = ["[options]", *options, "", "[engines]", case["engine"], "", "[script]", *script, "", "[files]"]
    lines += [str(path) for path in sources]
    path = folder / "proof.sby"
    path.write_text("\n".join(lines) + "\n")
    return path


def run_case(case):
    folder = WORK / case["name"]
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    sources = [ROOT / name for name in case["rtl"]]
    if "mutate" in case:
        sources.append(mutant_file(case, folder))
    sources.append(WRAPPERS / case["wrapper"])
    job = job_file(case, sources, folder)

    environment = dict(os.environ)
    # yosys-abc hangs with TERM unset or dumb when TMPDIR is long
    if environment.get("TERM", "dumb") == "dumb":
        environment["TERM"] = "xterm"
    started = time.monotonic()
    with open(folder / "sby.log", "w") as log:
        try:
            subprocess.run(["sby", "-f", job.name], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                           env=environment, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            return "timed out", time.monotonic() - started
    seconds = time.monotonic() - started
    summary = (folder / "sby.log").read_text()
    done = re.findall(r"DONE \((\w+), rc=\d+\)", summary)
    if not done:
        return "no verdict", seconds
    return {"PASS": "proved", "FAIL": "refuted"}.get(done[-1], done[-1].lower()), seconds


def main():
    if shutil.which("sby") is None or shutil.which("yosys") is None:
        print("FAIL  sby and yosys are needed")
        print("0 passed, 1 failed")
        return 1
    cases = json.loads(CASES.read_text())
    selected = set(sys.argv[1:])
    passed = 0
    failed = 0
    for case in cases:
        if selected and case["name"] not in selected:
            continue
        try:
            verdict, seconds = run_case(case)
        except (OSError, ValueError) as error:
            verdict, seconds = f"not run: {error}", 0.0
        if verdict == case["expect"]:
            passed += 1
            print(f"PASS  {case['name']}: {verdict} in {seconds:.0f} s")
        else:
            failed += 1
            print(f"FAIL  {case['name']}: {verdict} in {seconds:.0f} s, expected {case['expect']}")
            print(f"      {case['claim']} (see build/checks/mutant_proofs/{case['name']}/sby.log)")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
