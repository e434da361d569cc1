#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# seed_runs.py : bench runs of fdl_unit at further seeds
# ---------------------------------------------------------------------------
import argparse
import concurrent.futures
import json
import os
import shlex
import subprocess
import sys
import time
import tomllib

# Resource limits of sign-off's bench runs
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", default="signoff/fdl_unit.limits.toml")
    parser.add_argument("--runs", help="file of runs, one plusargs line each, instead of the design's")
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--table", required=True)
    return parser.parse_args()


def read_runs(arguments, design):
    if arguments.runs:
        with open(arguments.runs) as handle:
            runs = [line.strip() for line in handle]
        runs = [run for run in runs if run and not run.startswith("#")]
    else:
        runs = list(design["bench"]["plusargs"])
    if not runs:
        sys.exit("FAIL no runs to make")
    for run in runs:
        if any(word.startswith("+seed=") for word in shlex.split(run)):
            sys.exit(f"FAIL run '{run}' sets its own seed")
    return runs


def read_goals(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = {}
    for goal in limits.get("goal", []):
        figure = goal["figure"]
        if figure.startswith("bench_"):
            goals[figure[len("bench_"):]] = (goal.get("min"), goal.get("max"))
    return goals


def run_name(run):
    return ",".join(word.lstrip("+") for word in shlex.split(run))


# ---------------------------------------------------------------------------
# One run
# ---------------------------------------------------------------------------
def judge(output, status, run, goals):
    lines = [line.rstrip() for line in output.splitlines()]

    # Lines that start with "- " are the simulator's own report
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    figures = {}
    for line in bench_lines:
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            figures[words[1]] = words[2]

    for line in bench_lines:
        if line.startswith("BENCH FAIL"):
            return "FAIL", figures, line
    for line in bench_lines:
        if "%Error" in line or "Assertion failed" in line:
            return "FAIL", figures, line
    if status != 0:
        last = bench_lines[-1] if bench_lines else "no output"
        return "FAIL", figures, f"exit status {status}, last line: {last}"
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        last = bench_lines[-1] if bench_lines else "no output"
        return "FAIL", figures, f"no verdict, last line: {last}"

    # The workload run must print every figure that has a goal
    if "test=workload" in run_name(run).split(","):
        missing = sorted(name for name in goals if name not in figures)
        if missing:
            return "FAIL", figures, "no FIGURE " + ", ".join(missing)
    for name, value in figures.items():
        if name not in goals:
            continue
        try:
            number = float(value)
        except ValueError:
            return "FAIL", figures, f"FIGURE {name} {value} is not a number"
        least, most = goals[name]
        if least is not None and number < least:
            return "FAIL", figures, f"{name} {value} is below {least}"
        if most is not None and number > most:
            return "FAIL", figures, f"{name} {value} is above {most}"
    return "PASS", figures, ""


def make_run(bench, run, seed, period, timeout, log_path, goals):
    command = RUN_LIMITS + [bench, "+verilator+seed+1"] + shlex.split(run) + [f"+seed={seed}", f"+period_ns={period:g}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                errors="replace", timeout=timeout)
        output = result.stdout
        seconds = time.monotonic() - start
        verdict, figures, message = judge(output, result.returncode, run, goals)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        seconds = time.monotonic() - start
        verdict, figures, message = "FAIL", {}, f"time-out after {timeout:g} s"
    except OSError as error:
        output = ""
        seconds = time.monotonic() - start
        verdict, figures, message = "FAIL", {}, f"did not start: {error}"
    with open(log_path, "w") as handle:
        handle.write(shlex.join(command) + "\n\n" + output)
    return verdict, figures, message, seconds


# ---------------------------------------------------------------------------
# All runs and the table
# ---------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    with open(arguments.design) as handle:
        design = json.load(handle)
    runs = read_runs(arguments, design)
    goals = read_goals(arguments.limits)
    period = float(design["clocks"][0]["period_ns"])
    os.makedirs(arguments.logs, exist_ok=True)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for run in runs:
            for seed in arguments.seeds:
                log_path = os.path.join(arguments.logs, f"{run_name(run)},seed={seed}.log")
                jobs[(run, seed)] = pool.submit(make_run, arguments.bench, run, seed, period,
                                                arguments.timeout, log_path, goals)

    rows = []
    for run in runs:
        for seed in arguments.seeds:
            verdict, figures, message, seconds = jobs[(run, seed)].result()
            shown = ", ".join(f"{name} {value}" for name, value in figures.items())
            rows.append((run, str(seed), verdict, shown or "-", f"{seconds:.2f}", message or "-"))

    header = ("Run", "Seed", "Result", "Figures", "Time s", "Message")
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header) - 1)]
    rule = "  ".join("=" * width for width in widths) + "  " + "=" * 7
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)) + "  " + header[-1], rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)) + "  " + row[-1])
    lines.append(rule)

    failed = sum(1 for row in rows if row[2] != "PASS")
    if failed:
        lines.append(f"SEEDS FAIL: {failed} of {len(rows)} runs failed")
    else:
        lines.append(f"SEEDS PASS: {len(rows)} of {len(rows)} runs passed")
    text = "\n".join(lines) + "\n"
    with open(arguments.table, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
