#!/usr/bin/env python3
# Bench figures

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
DEFAULT_WORK = ROOT / "build" / "bench"
TOP = "pyramid_scaler_tb"
PERIOD_NS = "0.943"
BUILD_TIMEOUT_SECONDS = 3600
RUN_TIMEOUT_SECONDS = 900
SHOWN_LINES = 12

# Files the bench reads from a case folder
VECTOR_FILES = ["ingress.hex", "reference.hex", "pyr1.hex", "pyr2.hex", "pyr3.hex", "ren0.hex", "ren1.hex",
                "var.hex", "mot.hex", "rb.hex"]

# Figures with their type, the worse of two values and their column
FIGURES = {
    "rendition_latency_cycles": (int, max, "latency (cycles)"),
    "ingress_samples_per_cycle": (float, min, "samples per cycle"),
    "search_cycles_per_block": (int, max, "search cycles per block"),
}
WORKLOAD = "workload"
FIGURE_LINE = re.compile(r"FIGURE (\w+) (\S+)")


def log(message):
    print(f"bench_figures: {message}", flush=True)


def find_cases(design):
    # The runs are those that the design file's bench names (+test=NAME), so that a case folder of
    # a later change, such as ECO 1's ref_framing, is left out of the frozen design's figures. A
    # named case with a vector file missing still runs and fails in the bench.
    plusargs = json.loads(design.read_text())["bench"]["plusargs"]
    names = [argument.split("=", 1)[1] for argument in plusargs if argument.startswith("+test=")]
    if len(names) != len(plusargs):
        raise ValueError(f"{design.name}: a bench plusarg is not +test=NAME")
    return names


def compiler_environment():
    # Drop -march=native from inherited compiler flags, because gcc 12.2 miscompiles under it on some hosts
    environment = dict(os.environ)
    for name in ("CFLAGS", "CXXFLAGS", "CPPFLAGS"):
        if name in environment:
            environment[name] = " ".join(flag for flag in environment[name].split() if flag != "-march=native")
    return environment


def show_tail(path, pattern=None):
    lines = path.read_text(errors="replace").splitlines()
    picked = [line for line in lines if pattern and pattern.search(line)][:SHOWN_LINES]
    for line in picked or lines[-SHOWN_LINES:]:
        print(f"    {line}")


def build(work, threads):
    # List packages first, then the design, the macro and cell models and the bench
    design = sorted((ROOT / "rtl").glob("*.sv"), key=lambda path: (not path.stem.endswith("_pkg"), path.name))
    models = sorted((ROOT / "tb" / "models").glob("*.sv"))
    bench = sorted((ROOT / "tb").glob("*.sv"))
    if not design or not models or not bench:
        log("FAIL, the RTL, the models or the bench are missing")
        return None

    # Compile the bench
    objects = work / "obj_dir"
    build_log = work / "build.log"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads), "--Mdir", str(objects),
               "--top-module", TOP, f"-I{ROOT / 'rtl'}", f"-I{ROOT / 'tb'}"]
    command += [str(path) for path in design + models + bench]
    log(f"building the bench with {threads} threads, log {build_log}")
    started = time.monotonic()
    try:
        with open(build_log, "w") as output:
            result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT,
                                    env=compiler_environment(), timeout=BUILD_TIMEOUT_SECONDS)
    except FileNotFoundError:
        log("FAIL, verilator is not installed")
        return None
    except subprocess.TimeoutExpired:
        log(f"FAIL, the build timed out after {BUILD_TIMEOUT_SECONDS} s")
        return None
    binary = objects / f"V{TOP}"
    if result.returncode != 0 or not binary.is_file():
        log(f"FAIL, the build exited with {result.returncode}")
        show_tail(build_log, re.compile(r"%Error|error:"))
        return None
    log(f"built in {time.monotonic() - started:.0f} s")
    return binary


def read_run(name, lines, returncode):
    # Collect the verdict, the figures and every reason the run cannot be used
    problems = []
    figures = {}
    verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)\b", line)]
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.fullmatch(line.strip())
        if not match or match[1] not in FIGURES or match[1] in figures:
            problems.append(f"unreadable figure line {line!r}")
            continue
        kind = FIGURES[match[1]][0]
        try:
            figures[match[1]] = kind(match[2])
        except ValueError:
            problems.append(f"unreadable figure line {line!r}")

    if len(verdicts) != 1:
        problems.append("no verdict line" if not verdicts else f"{len(verdicts)} verdict lines")
        verdict = "none"
    else:
        verdict = verdicts[0].split()[1]
        if verdict == "FAIL":
            problems.append(verdicts[0])

    # The workload run must give every figure
    if name == WORKLOAD and verdict == "PASS":
        for figure in FIGURES:
            if figure not in figures:
                problems.append(f"no {figure} figure")

    # Show a crash, or a pass that cannot be used, in the verdict column
    if returncode != 0:
        problems.insert(0, f"the simulator exited with {returncode}")
        verdict = "crash"
    elif problems and verdict == "PASS":
        verdict = "error"
    return verdict, figures, problems


def run_case(binary, name, logs, timeout):
    run_log = logs / f"{name}.log"
    started = time.monotonic()
    log(f"{name}: started, log {run_log}")
    with open(run_log, "w") as output:
        try:
            result = subprocess.run([str(binary), f"+test={name}", f"+period_ns={PERIOD_NS}"], cwd=ROOT,
                                    stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode = None
    lines = run_log.read_text(errors="replace").splitlines()
    verdict, figures, problems = read_run(name, lines, returncode if returncode is not None else 0)
    if returncode is None:
        verdict = "timeout"
        problems.insert(0, f"timed out after {timeout} s")
    elapsed = time.monotonic() - started
    return name, verdict, figures, problems, run_log, elapsed


def format_figure(figure, value):
    if value is None:
        return ""
    if FIGURES[figure][0] is float:
        return f"{value:.4f}"
    return f"{value:,}"


def print_table(results):
    # Lay out one row a run and the worst of each figure
    header = ["run", "verdict"] + [column for _, _, column in FIGURES.values()]
    rows = [[name, verdict] + [format_figure(figure, figures.get(figure)) for figure in FIGURES]
            for name, verdict, figures, *_ in results]
    worst = ["worst", ""]
    for figure, (_, worse, _) in FIGURES.items():
        values = [figures[figure] for _, _, figures, *_ in results if figure in figures]
        worst.append(format_figure(figure, worse(values) if values else None))
    widths = [max(len(row[index]) for row in [header, worst] + rows) for index in range(len(header))]

    def line(cells):
        text = cells[0].ljust(widths[0]) + "  " + cells[1].ljust(widths[1])
        text += "".join("  " + cell.rjust(width) for cell, width in zip(cells[2:], widths[2:]))
        return text.rstrip()

    rule = "-" * sum(widths + [2 * (len(widths) - 1)])
    print()
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print(line(worst))
    print(flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the testbench on every case and report its figures.")
    parser.add_argument("--work", type=Path, default=DEFAULT_WORK, help="build and log folder")
    parser.add_argument("--threads", type=int, default=4, help="build threads and runs at a time")
    parser.add_argument("--timeout", type=int, default=RUN_TIMEOUT_SECONDS, help="seconds allowed for each run")
    parser.add_argument("--cases", nargs="+", metavar="NAME", help="run only these cases")
    parser.add_argument("--design", type=Path, default=ROOT / "design.json",
                        help="design file whose bench plusargs name the runs")
    arguments = parser.parse_args()
    if arguments.threads < 1 or arguments.timeout < 1:
        log("FAIL, --threads and --timeout must be at least 1")
        return 1

    # Choose the runs
    started = time.monotonic()
    if arguments.cases:
        names = list(dict.fromkeys(arguments.cases))
        unusable = [name for name in names if not re.fullmatch(r"[\w.-]+", name) or name.startswith(".")]
        if unusable:
            log(f"FAIL, {' '.join(unusable)} cannot name a case folder")
            return 1
    else:
        try:
            names = find_cases(arguments.design)
        except (OSError, KeyError, TypeError, ValueError) as error:
            log(f"FAIL, no runs read from {arguments.design}: {error}")
            return 1
        if WORKLOAD not in names:
            log(f"FAIL, tests/cases/ holds no {WORKLOAD} case")
            return 1
    log(f"{len(names)} runs: {' '.join(names)}")

    # Build once
    work = arguments.work.resolve()
    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    binary = build(work, arguments.threads)
    if binary is None:
        return 1

    # Run the cases, a few at a time
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        futures = [pool.submit(run_case, binary, name, logs, arguments.timeout) for name in names]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, figures, problems, run_log, elapsed = future.result()
            log(f"{name}: {verdict} in {elapsed:.0f} s ({len(results) + 1} of {len(names)} done)")
            for problem in problems:
                print(f"    {problem}")
            if problems:
                show_tail(run_log, re.compile(r"MISMATCH|%Error| at cycle \d+: \d+ beats in"))
            results.append((name, verdict, figures, problems))

    # Report
    results.sort(key=lambda result: names.index(result[0]))
    print_table(results)
    failed = [name for name, _, _, problems in results if problems]
    elapsed = time.monotonic() - started
    if failed:
        log(f"FAIL, {len(failed)} of {len(results)} runs failed ({' '.join(failed)}) in {elapsed:.0f} s")
        return 1
    log(f"PASS, {len(results)} runs in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
