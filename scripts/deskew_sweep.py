#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import csv
import fractions
import json
import math
import os
import pathlib
import queue
import re
import shutil
import signal
import subprocess
import sys
import time

def lanes(text):
    """A lane mask in hex, kept as written."""
    int(text, 16)
    return text


CONDITIONS = ("reset", "lane_reset", "slow")
RESULTS = ("deskewed", "timeout", "overflow", "misaligned", "interrupted")
VERDICTS = RESULTS + ("unfinished",)
FIELDS = {
    "condition": str, "attempt": int, "verdict": str, "entered_run": int, "misaligned_read": int,
    "fail_events": int, "seek_ns": float, "run_ns": float, "seek_cycles": int, "seek_exit": str, "run_exit": str,
    "overflow_lanes": lanes, "missed_lanes": lanes, "head_marks": lanes, "marks_apart": int, "reads": int, "flits": int,
    "failed_flits": int, "seq_breaks": int, "lead_lane": int, "late_lane": int, "mark_spread_ns": float,
    "lead_phase_ps": float, "late_phase_ps": float,
}
RUN_FIELDS = {"deskews": int, "open": int, "misaligned_reads": int, "failed_flits": int, "fail_events": int}
PAIR = re.compile(r"(\w+)=(\S+)")


class Unreadable(Exception):
    pass


# LOG PARSING
def parse_pairs(line, fields):
    pairs = dict(PAIR.findall(line))
    if set(pairs) != set(fields):
        raise Unreadable(f"fields {sorted(set(fields) ^ set(pairs))} missing or unknown in: {line.strip()}")
    values = {}
    for key, kind in fields.items():
        try:
            values[key] = kind(pairs[key])
        except ValueError:
            raise Unreadable(f"{key}={pairs[key]} is not a {kind.__name__} in: {line.strip()}") from None
    return values


def parse_log(path):
    """Deskew records of one run, checked for a whole run: after each condition a deskew that saw a whole ordered set
    and ended in a result, the run line with the same count, and the testbench's verdict line. A seek that began after
    a lane's mark of the ordered set was flushed (missed lanes) is the design's retry, and the next one is judged. So is
    a seek that the controller left for a one-cycle flush in its quiet phase, which the monitor ends as interrupted
    with the exit 'other' (every other seek ends on its window or a lane's ready)."""
    try:
        lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read the log: {error}") from None
    records, summary, bench = [], None, None
    for line in lines:
        if line.startswith("DESKEW "):
            record = parse_pairs(line[7:], FIELDS)
            if record["condition"] not in CONDITIONS:
                raise Unreadable(f"unknown condition {record['condition']}")
            if record["verdict"] not in VERDICTS:
                raise Unreadable(f"unknown verdict {record['verdict']}")
            records.append(record)
        elif line.startswith("DESKEW_RUN "):
            summary = parse_pairs(line[11:], RUN_FIELDS)
        elif line.startswith("DESKEW"):
            if not line.startswith("DESKEW_SETUP "):
                raise Unreadable(f"unparsed line: {line.strip()}")
        elif line in ("BENCH PASS", "BENCH FAIL"):
            bench = line.split()[1]
    if bench is None:
        raise Unreadable("no BENCH line, so the run did not end")
    if summary is None:
        raise Unreadable("no DESKEW_RUN line")
    if summary["deskews"] != len(records):
        raise Unreadable(f"DESKEW_RUN counts {summary['deskews']} deskews, the log has {len(records)}")
    # A design that stays in RUN on misaligned buffers seeks no more, so the run's misaligned reads are named with a
    # condition that has no deskew.
    misread = summary["misaligned_reads"]
    judged, missed, first = {}, {}, {}
    for condition in CONDITIONS:
        attempts = [record for record in records if record["condition"] == condition]
        if not attempts:
            raise Unreadable(f"no deskew after {condition}"
                             + (f", and over the whole run {misread} misaligned reads" if misread else ""))
        numbers = [record["attempt"] for record in attempts]
        if numbers != list(range(1, len(attempts) + 1)):
            raise Unreadable(f"the deskews after {condition} are numbered {numbers}")
        seeks = [record for record in attempts if not (record["verdict"] == "interrupted" and record["seek_exit"] == "other")]
        if not seeks:
            raise Unreadable(f"no deskew after {condition} besides the drops of the quiet phase")
        whole = [record for record in seeks if int(record["missed_lanes"], 16) == 0]
        if not whole:
            raise Unreadable(f"no deskew after {condition} saw a whole ordered set")
        if whole[0]["verdict"] not in RESULTS:
            raise Unreadable(f"the deskew after {condition} is {whole[0]['verdict']}")
        judged[condition] = whole[0]
        missed[condition] = whole[0]["attempt"] - 1
        first[condition] = attempts[0]["verdict"]
    return {"records": records, "judged": judged, "missed": missed, "first": first, "summary": summary,
            "bench": bench}


# RUNS
GRADE_LINE = re.compile(r"# grade (\d+) core_period_ps (\d+)$")


def read_cases(folder):
    """The cases and the core period in ps that their slow spell ends at, from the grade line of cases.txt."""
    cases, period_ps = [], None
    for line in (pathlib.Path(folder) / "cases.txt").read_text().splitlines():
        grade = GRADE_LINE.match(line.strip())
        if grade:
            period_ps = int(grade.group(2))
        if line.startswith("#") or not line.strip():
            continue
        name, layout, lead, latest, period, skew = line.split()
        cases.append({"name": name, "layout": layout, "lead": int(lead), "latest": int(latest),
                      "period_ps": int(period), "skew": int(skew)})
    if not cases:
        raise SystemExit(f"{folder}/cases.txt lists no case")
    if period_ps is None:
        raise SystemExit(f"{folder}/cases.txt gives no grade line, so the core period of its cases is not known")
    return cases, period_ps


def phase_offsets(count, core_period_ps, lane_period_ps=1000):
    """Offsets of every lane's phase across one core period. The nominal lane period is p/q core periods (9/8 at
    1.125 GHz, 6/5 at 1.2 GHz), so the lane edges fall at q phases of the core clock, a q-th of its period apart, and
    offsets a multiple of that apart give the same phase. Only a count without a common factor with q puts every
    offset at a phase of its own, the count's offsets then lying a (q x count)-th of the core period apart."""
    steps = fractions.Fraction(lane_period_ps / core_period_ps).limit_denominator(16).denominator
    if count < 1 or math.gcd(count, steps) != 1:
        raise SystemExit(f"phase count {count}: must have no common factor with {steps}, the number of phases of the "
                         f"core clock that the lane edges take, so that no two offsets give the same phase")
    return [round(index * core_period_ps / count, 1) for index in range(count)]


def check_files(file_list):
    missing = []
    for line in pathlib.Path(file_list).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("+"):
            continue
        path = words[-1]
        if not path.startswith("-") and not os.path.exists(path):
            missing.append(path)
    if missing:
        raise SystemExit(f"{file_list}: missing {', '.join(missing)}")


# A simulation that runs too long is ended with its whole process group, which holds the shell and the simulator.
def simulate(command, plusargs, log, timeout):
    text = command.replace("{plusargs}", plusargs).replace("{log}", str(log))
    started = time.monotonic()
    process = subprocess.Popen(text, shell=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                               start_new_session=True)
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return f"no end after {timeout} s", time.monotonic() - started
    return None, time.monotonic() - started


def plusargs_of(case, cases_folder, offset, core_period_ns, extra=""):
    return (f"+cases={cases_folder} +test={case['name']} +period_ns={core_period_ns} +lane_phase_ps={offset} "
            f"+deskew_lead={case['lead']} +deskew_late={case['latest']}{extra}")


# TABLES
def skew_words(symbols):
    return symbols / 32


def measured_range(rows, skews):
    """Largest skew at which every case deskews, and the largest below which every case deskews."""
    good = {skew: all(row["verdict"] == "deskewed" for row in rows if row["skew"] == skew) for skew in skews}
    every = max((skew for skew in skews if good[skew]), default=None)
    below = None
    for skew in skews:
        if not good[skew]:
            break
        below = skew
    return every, below


def write_rows(path, rows, columns):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)


def verdict_counts(rows, key, value):
    chosen = [row for row in rows if row[key] == value]
    counts = collections.Counter(row["verdict"] for row in chosen)
    entry = {"deskews": len(chosen), **{verdict: counts.get(verdict, 0) for verdict in RESULTS}}
    entry["misaligned_read"] = sum(1 for row in chosen if row["misaligned_read"] > 0 or row["fail_events"] > 0)
    for condition in CONDITIONS:
        entry[f"{condition}_failed"] = sum(1 for row in chosen
                                           if row["condition"] == condition and row["verdict"] != "deskewed")
    return entry


def print_table(label, table):
    print(f"{label:>9} {'deskews':>8} " + " ".join(f"{verdict:>11}" for verdict in RESULTS)
          + f" {'misaligned':>11}   failed after " + ", ".join(CONDITIONS))
    for entry in table:
        print(f"{entry[label]:>9} {entry['deskews']:>8} "
              + " ".join(f"{entry[verdict]:>11}" for verdict in RESULTS) + f" {entry['misaligned_read']:>11}   "
              + ", ".join(str(entry[f"{condition}_failed"]) for condition in CONDITIONS))


def summarize(rows, runs, out):
    columns = ["deskews", *RESULTS, "misaligned_read", *[f"{condition}_failed" for condition in CONDITIONS]]
    skews = sorted({row["skew"] for row in rows})
    table = [{"skew_words": f"{skew_words(skew):.2f}", "skew_symbols": skew, **verdict_counts(rows, "skew", skew)}
             for skew in skews]
    write_rows(out / "table.csv", table, ["skew_words", "skew_symbols", *columns])
    print(f"deskew sweep: {len(runs)} runs, {len(rows)} judged deskews, tables in {out}")
    print("By skew of the latest lane behind the leading lane, in lane words:")
    print_table("skew_words", table)

    # The skew at the buffers is the time between the first and the last lane's mark write, which the lanes' clock
    # phases and the symbol offset within a word make differ from the skew on the pins.
    for row in rows:
        row["spread"] = f"{row['mark_spread_ns']:.2f}"
    spreads = sorted({row["spread"] for row in rows}, key=float)
    table = [{"spread_ns": spread, **verdict_counts(rows, "spread", spread)} for spread in spreads]
    write_rows(out / "spread.csv", table, ["spread_ns", *columns])
    print("By skew at the buffers, from the first to the last lane's mark write, in ns:")
    print_table("spread_ns", table)

    every, below = measured_range(rows, skews)
    text = "none" if every is None else f"{skew_words(every):.2f} words"
    print(f"range: largest skew at which every case deskews {text}; "
          f"every case deskews up to {'none' if below is None else f'{skew_words(below):.2f} words'}")
    for key, name in (("period_ps", "lane period"), ("layout", "layout")):
        for value in sorted({row[key] for row in rows}):
            parts = []
            for condition in CONDITIONS:
                _, limit = measured_range([row for row in rows if row[key] == value
                                           and row["condition"] == condition], skews)
                parts.append(f"{condition} {'none' if limit is None else f'{skew_words(limit):.2f}'}")
            print(f"range, {name} {value}: " + ", ".join(parts))

    failures = [row for row in rows if row["verdict"] != "deskewed"]
    worst = None
    if failures:
        smallest = min(row["skew"] for row in failures)
        at = sorted((row for row in failures if row["skew"] == smallest),
                    key=lambda row: (row["period_ps"], row["layout"], row["phase"], CONDITIONS.index(row["condition"])))
        worst = at[0]
        print(f"worst phase: {len(at)} deskews fail at {skew_words(smallest):.2f} words, the smallest failing skew")
        for row in at:
            print(f"  lane {row['lead']} leading, lane {row['latest']} latest, lane period {row['period_ps']} ps, "
                  f"phase {row['phase']} (lanes +{row['phase_ps']} ps), after {row['condition']}: {row['verdict']} "
                  f"with {row['mark_spread_ns']} ns between the marks, written {row['lead_phase_ps']} ps (lane "
                  f"{row['lead_lane']}) and {row['late_phase_ps']} ps (lane {row['late_lane']}) after a core edge")

    odd = []
    for row in rows:
        if row["verdict"] in ("misaligned", "interrupted"):
            odd.append(f"{row['run']} after {row['condition']}: {row['verdict']}")
        if row["misaligned_read"] > 0 or row["fail_events"] > 0:
            odd.append(f"{row['run']} after {row['condition']}: {row['misaligned_read']} misaligned reads, "
                       f"{row['fail_events']} failed-flit events")
    for run in runs:
        summary = run["summary"]
        if summary["misaligned_reads"] or summary["failed_flits"] or summary["fail_events"]:
            odd.append(f"{run['run']}: over the whole run {summary['misaligned_reads']} misaligned reads, "
                       f"{summary['failed_flits']} failed flits, {summary['fail_events']} failed-flit events")
        if run["bench"] == "FAIL" and all(record["verdict"] == "deskewed" for record in run["records"]):
            odd.append(f"{run['run']}: every deskew deskewed, but the testbench failed")
    monotonic = collections.defaultdict(list)
    for row in rows:
        monotonic[(row["layout"], row["period_ps"], row["condition"], row["phase"])].append(row)
    for key, group in sorted(monotonic.items()):
        group.sort(key=lambda row: row["skew"])
        first_fail = next((row["skew"] for row in group if row["verdict"] != "deskewed"), None)
        late_pass = [row["skew"] for row in group if first_fail is not None and row["skew"] > first_fail
                     and row["verdict"] == "deskewed"]
        if late_pass:
            odd.append(f"{key[0]} at {key[1]} ps after {key[2]}, phase {key[3]}: fails at "
                       f"{skew_words(first_fail):.2f} words but deskews at "
                       + ", ".join(f"{skew_words(skew):.2f}" for skew in late_pass))
    print(f"odd: {len(odd)}")
    for line in odd:
        print(f"  {line}")
    return worst


def sweep(arguments):
    out = pathlib.Path(arguments.out)
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    check_files(arguments.files)
    cases, cases_period_ps = read_cases(arguments.cases)
    if arguments.only:
        cases = [case for case in cases if case["name"] in arguments.only]
    design = json.loads(pathlib.Path(arguments.design).read_text())
    core_period_ns = design["clocks"][0]["period_ns"]

    # The slow spell of each case ends at the core period of the cases' grade, which must be the design's.
    if abs(cases_period_ps - 1000 * core_period_ns) > 0.01 * cases_period_ps:
        raise SystemExit(f"{arguments.cases}: the cases restore a core period of {cases_period_ps} ps, "
                         f"{arguments.design} runs the core at {core_period_ns} ns")
    offsets = phase_offsets(arguments.phases, 1000 * core_period_ns)

    # Each simulation runs on a CPU of its own, whatever threads the simulator starts. Affinity is a thread's, so
    # every worker pins itself and the simulations that it starts.
    cpus = sorted(os.sched_getaffinity(0))[-arguments.jobs:]
    os.sched_setaffinity(0, cpus)
    free = queue.Queue()
    for slot in range(arguments.jobs):
        free.put(cpus[slot % len(cpus)])
    print(f"deskew sweep: {len(cases)} cases at {len(offsets)} phases, core period {core_period_ns} ns, "
          f"{arguments.jobs} at a time on CPUs {','.join(map(str, cpus))}")

    tasks = [(case, index, offset) for case in cases for index, offset in enumerate(offsets)]
    extra = f" {arguments.plusargs}" if arguments.plusargs else ""

    def run_one(task):
        case, index, offset = task
        log = logs / f"{case['name']}_ph{index:02d}.log"
        log.unlink(missing_ok=True)
        problem, seconds = simulate(arguments.command,
                                    plusargs_of(case, arguments.cases, offset, core_period_ns, extra), log,
                                    arguments.timeout)
        return task, log, problem, seconds

    started = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs,
                                               initializer=lambda: os.sched_setaffinity(0, {free.get()})) as pool:
        for done, result in enumerate(pool.map(run_one, tasks), 1):
            results.append(result)
            if done % 100 == 0:
                print(f"  {done} of {len(tasks)} runs, {time.monotonic() - started:.0f} s")
    print(f"deskew sweep: {len(tasks)} runs in {time.monotonic() - started:.0f} s, "
          f"longest {max(seconds for *_, seconds in results):.1f} s")

    rows, runs, unreadable = [], [], []
    for (case, index, offset), log, problem, _ in results:
        try:
            if problem:
                raise Unreadable(problem)
            parsed = parse_log(log)
        except Unreadable as error:
            unreadable.append(f"{log}: {error}")
            continue
        run_name = f"{case['name']}_ph{index:02d}"
        runs.append({"run": run_name, **parsed})
        for condition in CONDITIONS:
            record = parsed["judged"][condition]
            later = [other["verdict"] for other in parsed["records"]
                     if other["condition"] == condition and other["attempt"] > record["attempt"]]
            rows.append({"run": run_name, "log": str(log), **case, "skew_words": f"{skew_words(case['skew']):.2f}",
                         "phase": index, "phase_ps": offset, **record, "missed_starts": parsed["missed"][condition],
                         "first_verdict": parsed["first"][condition], "later": " ".join(later) or "-",
                         "bench": parsed["bench"]})

    columns = ["run", "layout", "lead", "latest", "period_ps", "skew", "skew_words", "phase", "phase_ps", "condition",
               "verdict", "entered_run", "misaligned_read", "fail_events", "seek_exit", "run_exit", "overflow_lanes",
               "mark_spread_ns", "lead_lane", "late_lane", "lead_phase_ps", "late_phase_ps", "seek_cycles", "flits",
               "failed_flits", "seq_breaks", "attempt", "missed_starts", "first_verdict", "later", "bench", "log"]
    write_rows(out / "deskews.csv", rows, columns)
    worst = summarize(rows, runs, out) if rows else None

    # The failing run at the worst phase again, with a trace of every core cycle of its deskews.
    if worst is not None:
        case = next(case for case in cases if case["name"] == worst["name"])
        kept = out / "worst.log"
        shutil.copyfile(worst["log"], kept)
        trace = out / "worst_trace.log"
        problem, _ = simulate(arguments.command, plusargs_of(case, arguments.cases, worst["phase_ps"], core_period_ns,
                                                             f"{extra} +deskew_trace"), trace, arguments.timeout)
        print(f"worst case: {kept} (run {worst['run']}), with a cycle trace in {trace}"
              + (f", which failed: {problem}" if problem else ""))
        if problem:
            unreadable.append(f"{trace}: {problem}")

    if unreadable:
        print(f"FAIL  {len(unreadable)} of {len(tasks)} runs could not be read:")
        for line in unreadable:
            print(f"  {line}")
        return 1
    print(f"deskew sweep: every one of {len(tasks)} runs was read")
    return 0


def check(arguments):
    status = 0
    for log in arguments.logs:
        try:
            parsed = parse_log(log)
        except Unreadable as error:
            print(f"FAIL  {log}: {error}")
            status = 1
            continue
        verdicts = ", ".join(f"{condition} {parsed['judged'][condition]['verdict']}" for condition in CONDITIONS)
        print(f"read  {log}: {verdicts}")
    return status


def main():
    parser = argparse.ArgumentParser(description="Deskew sweep over skew, lane clock phase, lane and condition.")
    commands = parser.add_subparsers(dest="action", required=True)
    run = commands.add_parser("run", help="simulate every case at every phase and tabulate the deskews")
    run.add_argument("--cases", required=True, help="folder of the generated cases and their cases.txt")
    run.add_argument("--files", required=True, help="file list of the simulation")
    run.add_argument("--design", required=True, help="design file, for the core period")
    run.add_argument("--command", required=True, help="simulation command with {plusargs} and {log}")
    run.add_argument("--out", required=True)
    run.add_argument("--phases", type=int, default=15)
    run.add_argument("--jobs", type=int, default=6)
    run.add_argument("--timeout", type=int, default=300, help="seconds a simulation may take")
    run.add_argument("--only", nargs="*", default=None, help="case names")
    run.add_argument("--plusargs", default="", help="more plusargs for every run")
    read = commands.add_parser("check", help="read run logs, failing on any that cannot be read")
    read.add_argument("logs", nargs="+")
    arguments = parser.parse_args()
    sys.exit(sweep(arguments) if arguments.action == "run" else check(arguments))


if __name__ == "__main__":
    main()
