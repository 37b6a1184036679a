"""The RTL of a module against the same module of an earlier release, with eqcheck, through make's
$(call prove_against_release,...) and $(call refute_against_release,...) in tools.mk.

Both sides stand in a wrapper with the new module's ports (scripts/equiv_wrapper.py), so that an input that the
release lacks, such as scan_en, is open on the release's side and held at 0 by the job, and an output may be compared
only while its qualifier is high. The golden is `gatesyn ref` of the release's RTL. The candidate is the new RTL as
gatesyn reads it, in Yosys's generic gates before any optimisation (`--dump blast=... --stop-after blast`), with the
kit's clock gates as instances; a first job (the link) proves it against `gatesyn ref` of the new RTL itself. The
release job takes each clock gate of the candidate for the enable of its registers (clock_gates: as_enables).

A chain splits the release job into steps: each middle design is the candidate with the clock gates of one entry
opened (scripts/gate_netlist.py), and each step proves a design against the one before it, from the release to the
candidate. A step's claim composes with the next, so the chain proves the candidate against the release.

A self-test (--fault) runs the same steps on a copy of the candidate with a known fault; it passes only if a step
ends in a difference (exit 1 and a difference in the report), and a step that fails otherwise fails it.
"""
import argparse
import json
import os
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# The kit's integrated clock gate and its pins.
GATE = ["--cell", "ICGx", "--pin", "ENA", "--clock-pin", "CLK", "--output-pin", "GCLK"]


def run(command, log, cwd=None):
    """Runs a command into a log; returns its exit code."""
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd).returncode


def must(command, log, cwd=None):
    status = run(command, log, cwd)
    if status != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        sys.exit(f"FAIL  {shlex.join(command[:3])} .. ended with exit {status}, log {log}")


def job(path, golden, candidate, top, libs, clocks, claim, threads, budget, report, constants):
    lines = ["input_paths:",
             f"  - ['{golden}', 'in/release.v.boxes']",
             f"  - ['{candidate}', 'in/release.v.boxes']",
             f"verilog_design1_top: {top}",
             f"verilog_design2_top: {top}",
             f"liberty_files: [{', '.join(libs)}]",
             "coarse_cells: true",
             "fine_cells: both",
             f"clock: [{', '.join(clocks)}]",
             "control_rule: off"]
    if constants:
        lines.append(f"constants: {{{', '.join(f'{name}: 0' for name in constants)}}}")
    lines += claim
    lines += [f"threads: {threads}", f"budget_wall_s: {budget}", f"report_json: {report}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def claim_lines(words):
    """strict: register by register from the first frame; replace: the project's claim for netlists, registers free
    and an x of the golden any value; a second word names a reset (active low, two cycles) that starts the run."""
    if not words or words[0] not in ("strict", "replace") or len(words) > 2:
        sys.exit(f"FAIL  claim {' '.join(words)}: strict or replace, and a reset input after replace")
    if words[0] == "strict":
        if len(words) > 1:
            sys.exit("FAIL  claim strict takes no reset")
        return ["mode: strict", "registers: paired"]
    lines = ["mode: replace", "golden_x: dont_care"]
    if len(words) == 2:
        lines += [f"reset: {{{words[1]}: 0}}", "reset_cycles: 2"]
    return lines


def check(work, name, equiv):
    """Runs one job in the work folder and prints its closing lines; returns the checker's exit code."""
    status = run([equiv, "--config", f"{name}.yaml"], os.path.join(work, f"{name}.log"), cwd=work)
    with open(os.path.join(work, f"{name}.log")) as handle:
        closing = [line.rstrip() for line in handle if "Found difference" in line or "Verdict" in line]
    for line in closing[-2:]:
        start = min(index for index in (line.find("Found difference"), line.find("Verdict"), len(line)) if index >= 0)
        print(f"  {line[start:][:400]}")
    return status


def judge(work, name, expect, status, opened_ok, quiet=False):
    """The report's reader on one job: True if the job ended as expected."""
    command = [sys.executable, os.path.join(HERE, "equiv_report.py"), os.path.join(work, f"{name}.json"),
               "--expect", expect, "--exit", str(status)]
    if opened_ok:
        command.append("--opened-gates")
    result = subprocess.run(command, capture_output=True, text=True)
    if not quiet:
        for line in result.stdout.splitlines():
            print(f"  {line}")
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--new", required=True, help="the new RTL files")
    parser.add_argument("--release", required=True, help="the release's RTL files")
    parser.add_argument("--work", required=True, help="the job's folder, emptied first")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--claim", required=True)
    parser.add_argument("--wrapper", default="", help="options of scripts/equiv_wrapper.py, such as --qualify")
    parser.add_argument("--chain", default="", help="middle designs: each the clock gates to open, joined by +")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall budget of each job in s")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--fault", default="", help="options of scripts/gate_netlist.py that make the fault")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--equiv", required=True)
    args = parser.parse_args()

    work = os.path.realpath(args.work)
    top = f"{args.top}_checked"
    libs = args.libs.split()
    lib_options = [word for lib in libs for word in ("--lib", lib)]
    new = args.new.split()
    release = args.release.split()
    subprocess.run(["rm", "-rf", work], check=True)
    os.makedirs(os.path.join(work, "in"))

    # WRAPPERS
    # The checker refuses inputs outside a folder below its working folder, so the designs lie in in/.
    for side, files in (("new", new), ("release", release)):
        must([args.synth, "ports", "--top", args.top, "-o", f"{work}/{side}_ports.json"] + files,
             f"{work}/{side}_ports.log")
    for side in ("new", "release"):
        must([sys.executable, os.path.join(ROOT, "scripts/equiv_wrapper.py"), "--top", args.top,
              "--ports", f"{work}/new_ports.json", "--inner", f"{work}/{side}_ports.json", "--name", top,
              "-o", f"{work}/{side}_wrapper.sv"] + shlex.split(args.wrapper), f"{work}/{side}_wrapper.log")

    # DESIGNS
    must([args.synth, "ref", "--top", top, "--names", "verilog"] + lib_options +
         ["-o", f"{work}/in/release.v"] + release + [f"{work}/release_wrapper.sv"], f"{work}/release_ref.log")
    must([args.synth, "ref", "--top", top, "--names", "verilog"] + lib_options +
         ["-o", f"{work}/in/reference.v"] + new + [f"{work}/new_wrapper.sv"], f"{work}/reference.log")
    must([args.synth, "--top", top] + lib_options +
         ["--mem-max-bits", "8192", "--threads", str(args.threads), "--dump", f"blast={work}/in/candidate.gates.v",
          "--stop-after", "blast", "-o", f"{work}/unused.v"] + new + [f"{work}/new_wrapper.sv"],
         f"{work}/candidate.log")
    for side in ("release", "reference"):
        with open(f"{work}/{side}_ref.log" if side == "release" else f"{work}/reference.log") as handle:
            for line in handle:
                if "UTIL-014" in line or "SV-276" in line:
                    print(f"{side}: {line.strip()[:200]}")

    candidate = "in/candidate.gates.v"
    if args.fault:
        must([sys.executable, os.path.join(ROOT, "scripts/gate_netlist.py"), f"{work}/{candidate}",
              f"{work}/in/fault.gates.v"] + GATE + shlex.split(args.fault), f"{work}/fault.log")
        with open(f"{work}/fault.log") as handle:
            print("".join(f"fault: {line}" for line in handle if line.startswith("change:")), end="")
        candidate = "in/fault.gates.v"

    # CHAIN
    designs = ["in/release.v"]
    for index, entry in enumerate(args.chain.split()):
        middle = f"in/middle{index + 1}.gates.v"
        options = [word for pattern in entry.split("+") for word in ("--open", pattern)]
        must([sys.executable, os.path.join(ROOT, "scripts/gate_netlist.py"), f"{work}/{candidate}",
              f"{work}/{middle}"] + GATE + options, f"{work}/middle{index + 1}.log")
        designs.append(middle)
    designs.append(candidate)

    # scan_en, where the module has it, is held at 0: the scan shift is not compared.
    with open(f"{work}/new_ports.json") as handle:
        constants = [name for name in ("scan_en",) if name in json.load(handle)["modules"][args.top]["ports"]]
    clocks = args.clocks.split()
    claim = claim_lines(args.claim.split()) + ["clock_gates: as_enables"]
    opened_ok = args.claim.split()[0] == "strict"
    results = []

    # LINK
    if not args.fault:
        job(f"{work}/link.yaml", "in/reference.v", "in/candidate.gates.v", top, libs, clocks,
            claim_lines(["replace"]), args.threads, args.budget, "link.json", constants)
        with open(f"{work}/link.yaml") as handle:
            text = handle.read().replace("in/release.v.boxes", "in/reference.v.boxes")
        with open(f"{work}/link.yaml", "w") as handle:
            handle.write(text)
        print(f"link: the candidate against the new RTL, in {work}")
        results.append(judge(work, "link", "equivalent", check(work, "link", args.equiv), False))

    # STEPS
    refuted = False
    for index in range(len(designs) - 1):
        name = f"step{index + 1}"
        golden, step_candidate = designs[index], designs[index + 1]
        job(f"{work}/{name}.yaml", golden, step_candidate, top, libs, clocks, claim, args.threads, args.budget,
            f"{name}.json", constants)
        print(f"{name}: {step_candidate} against {golden}")
        status = check(work, name, args.equiv)
        if not args.fault:
            results.append(judge(work, name, "equivalent", status, opened_ok))
            continue
        # In the self-test a step that is proved leaves the fault to a later step; one that neither differs nor is
        # proved leaves the rest unknown, and fails the self-test.
        proved = judge(work, name, "equivalent", status, opened_ok, quiet=True)
        refuted = judge(work, name, "equivalent" if proved else "different", status, opened_ok) and not proved
        if proved:
            print(f"  {name} proved: the fault lies in a later step")
            continue
        if not refuted:
            print(f"  FAIL  {name} of the self-test ends in neither a difference nor a proof")
            results.append(False)
        break

    if args.fault:
        passed = refuted and all(results)
        print(("PASS" if passed else "FAIL") + f"  self-test of {args.top}: "
              + ("a step ends in a difference" if refuted else "no step ends in a difference"))
    else:
        passed = all(results) and len(results) == len(designs)
        print(("PASS" if passed else "FAIL") + f"  {args.top} against the release: "
              + f"{sum(results)} of {len(results)} jobs proved ({len(designs) - 1} steps and the link)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
