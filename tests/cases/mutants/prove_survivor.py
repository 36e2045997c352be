#!/usr/bin/env python3
# Survivor miter proof

import argparse
import os
import re
import signal
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CASES = Path(__file__).resolve().parent

PACKAGES = ["rtl/olney_pkg.sv", "rtl/nominal_pkg.sv", "rtl/warp_pkg.sv"]
CELL_MODEL = "model/cells/ICGx1_ASAP7_75t_R.sv"

# Each unit with its sources and the registers whose match the miter states itself
SURVIVORS = {
    "22": {
        "unit": "nominal_prop",
        "files": ["rtl/clock_gate.sv", "rtl/mul_pipe.sv", "rtl/nominal_accumulator.sv", "rtl/nominal_state.sv",
                  "rtl/nominal_prop.sv"],
        "own_invariants": [r"^stage_[1-4](\.|$)", r"^[ab]_operand$", r"^u_multiplier\.", r"^start_word$",
                           r"^u_accumulator\.accumulator$"],
        "depth": 1,
        "seen_to_fail_depth": 6,
        "seen_to_fail_patch": True,
        "share_products": True,
    },
    "30": {
        "unit": "mac_engine",
        "parameters": ["LANES=4"],
        "files": ["rtl/clock_gate.sv", "model/sram/fakeram7_64x28.sv", "rtl/sram_64x28.sv",
                  "rtl/mac_schedule_rom.sv", "rtl/mac_lane.sv", "rtl/mac_network.sv", "rtl/mac_engine.sv"],
        "own_invariants": [r"^coefficients_q(\[|$)"],
        "depth": 1,
    },
    "14": {
        "unit": "warp_mul4",
        "files": ["rtl/clock_gate.sv", "rtl/warp_lane.sv", "rtl/warp_mul4.sv"],
        "own_invariants": [r"\.u_lane\.(a_q|b_q|negate_q|first_q|round_q|low_q|high_q|part_negate_q|part_first_q|"
                           r"part_round_q|acc)$"],
        "depth": 1,
        "seen_to_fail_depth": 10,
        "share_products": True,
        # The miter assumes its readers' timing, so the readers' own proof must pass too
        "readers": {
            "unit": "survivor_14_readers",
            "miter": "survivor_14_readers_miter",
            "files": ["rtl/clock_gate.sv", "rtl/warp_lane.sv", "rtl/warp_mul4.sv", "rtl/live_att.sv", "rtl/warp_gen.sv",
                      "tests/cases/mutants/survivor_14_readers.sv"],
            "skip": [r"^u_warp_mul4\.g_lane\["],
            "memories": True,
            "own_invariants": [],
            "depth": 1,
            "seen_to_fail_depth": 14,
            "seen_to_fail_patches": ["survivor_14_readers_early_read.patch", "survivor_14_readers_split_sum.patch"],
        },
    },
    "12": {
        "unit": "warp_mul4",
        "files": ["rtl/clock_gate.sv", "rtl/warp_lane.sv", "rtl/warp_mul4.sv"],
        "own_invariants": [r"^g_lane\[3\]\.u_lane\.part_valid$"],
        "depth": 8,
    },
}


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode


def stop_session(session):
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
        except OSError:
            continue
        if int(fields[3]) == session:
            try:
                os.kill(int(entry.name), signal.SIGKILL)
            except OSError:
                pass


def patched_copy(number, work, patch_name):
    """Copy the RTL into the work folder and apply one patch to the copy."""
    copy = work / "mutant"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    patch = CASES / patch_name
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "-s"], stdin=handle, cwd=copy)
    if result.returncode != 0:
        sys.exit(f"survivor {number}: {patch.name} does not apply")
    changed = sorted(set(re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.M)))
    return copy, changed


def make_mutant(number, work, patch_name):
    """Copy the RTL, apply the mutation and give each changed module a _mutant suffix."""
    copy, changed = patched_copy(number, work, patch_name)
    modules = []
    for name in changed:
        modules += re.findall(r"^module\s+(\w+)", (copy / name).read_text(), re.M)
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    renamed = []
    for name in changed:
        target = work / "mutant_renamed" / Path(name).name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(pattern.sub(r"\1_mutant", (copy / name).read_text()))
        renamed.append(target)
    return changed, renamed


def unit_sources(config, rtl_root):
    """Name the unit's sources, with the RTL taken from rtl_root."""
    sources = []
    for name in PACKAGES + [CELL_MODEL] + config["files"]:
        sources.append(str((rtl_root if name.startswith("rtl/") else ROOT) / name))
    return sources


def write_register_pairs(number, config, work, rtl_root):
    """List the unit's registers and state that each matches its twin in the mutant."""
    sources = unit_sources(config, rtl_root)
    listing = work / "registers.txt"
    parameters = " ".join(f"-G {value}" for value in config.get("parameters", []))
    script = (f"read_slang {parameters} {' '.join(sources)} --top {config['unit']}; proc; flatten; "
              f"tee -q -o {listing} select -list t:$*dff* t:$*latch* t:$mem* %x:+[Q,RD_DATA] "
              f"t:$*dff* t:$*latch* t:$mem* %d")
    # Arrays that the front end keeps as memories are listed from the design's text
    if config.get("memories"):
        script += f"; write_rtlil {work / 'unit.il'}"
    if run(["yosys", "-q", "-p", script], work / "registers.log") != 0:
        sys.exit(f"survivor {number}: listing the registers failed, see {work / 'registers.log'}")
    names = []
    own = []
    for line in listing.read_text().split():
        wire = line.split("/", 1)[1]
        if wire.startswith("$driver$"):
            wire = wire[len("$driver$"):]
        if wire.startswith("$") or "\\" in wire:
            continue
        # The clock gates' latches become enables, so they hold no state of their own
        if wire.endswith("u_icg.enable_latched"):
            continue
        # Registers that drive nothing the miter reads drop out of its model
        if any(re.search(pattern, wire) for pattern in config.get("skip", [])):
            continue
        if any(re.search(pattern, wire) for pattern in config["own_invariants"]):
            own.append(wire)
            continue
        names.append(wire)
    if config.get("memories"):
        for _, size, offset, memory in re.findall(r"^\s*memory width (\d+) size (\d+)(?: offset (-?\d+))? \\(\S+)$",
                                                      (work / "unit.il").read_text(), re.M):
            if any(re.search(pattern, memory) for pattern in config.get("skip", [])):
                continue
            base = int(offset or 0)
            names += [f"{memory}[{index}]" for index in range(base, base + int(size))]
    if not names:
        sys.exit(f"survivor {number}: no registers found in {config['unit']}")
    lines = ["// Register pairs, written by prove_survivor.py from the unit's RTL", "always_comb begin"]
    lines.append("  if (!started) begin")
    lines += [f"    assume (gold.{name} == mutant.{name});" for name in sorted(set(names + own))]
    lines.append("  end")
    lines.append("`ifndef SEEN_TO_FAIL")
    lines += [f"  assert (gold.{name} == mutant.{name});" for name in sorted(set(names))]
    lines.append("`endif")
    lines.append("end")
    (work / "registers.svh").write_text("\n".join(lines) + "\n")
    return len(set(names))


def write_sby(number, config, work, rtl_root, renamed, defines, engine, mode="prove"):
    gold = unit_sources(config, rtl_root)
    top = config.get("miter", f"survivor_{number}_miter")
    miter = CASES / f"{top}.sv"
    defines_text = " ".join(f"-D {name}" for name in defines)
    front = [
        f"read_slang {defines_text} -I {work} {' '.join(gold)} {' '.join(str(f) for f in renamed)} {miter} "
        f"--top {top}",
        f"prep -top {top}",
        "setundef -zero",
        "flatten",
        "memory_map",
        "formalff -declockgate",
        "opt_clean",
        "select -assert-none t:$*latch*",
        "select -assert-none t:$*dff* %x:+[CLK] t:$*dff* %d w:clk %d",
    ]

    # Feed the mutant's multipliers from their twins where the operands agree
    if config.get("share_products"):
        (work / "front.ys").write_text("\n".join(front) + "\n")
        model = work / "shared.il"
        os.environ["SHARE_SCRIPT"] = str(work / "front.ys")
        os.environ["SHARE_OUTPUT"] = str(model)
        if run(["yosys", "-q", "-y", str(CASES / "share_products.py")], work / "share_products.log") != 0:
            sys.exit(f"survivor {number}: sharing the products failed, see {work / 'share_products.log'}")
        print((work / "share_products.log").read_text().strip(), flush=True)
        front = [f"read_rtlil {model}"]

    sby = work / f"{config.get('miter', f'survivor_{number}')}.sby"
    sby.write_text("\n".join([
        "[options]",
        f"mode {mode}",
        f"depth {config['depth']}",
        "",
        "[engines]",
        engine,
        "",
        "[script]",
    ] + front + [
        f"prep -top {top}",
        "",
    ]))
    return sby


def run_sby(sby, work, timeout):
    """Run one proof; only PASS is a proof, and a time-out or an error is undecided."""
    start = time.time()
    with open(work / "sby.log", "w") as handle:
        process = subprocess.Popen(["sby", "-f", str(sby)], stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            # Stop the solvers too: they run in the session of sby, in groups of their own
            stop_session(process.pid)
            process.wait()
            status = None
    seconds = time.time() - start
    log = (work / "sby.log").read_text(errors="replace")
    if status == 0 and re.search(r"DONE \(PASS, rc=0\)", log):
        return "PROVED", seconds
    if status is not None and re.search(r"DONE \(FAIL, rc=\d+\)", log):
        return "FAILED", seconds
    return "UNDECIDED", seconds


def prove_miter(number, config, arguments):
    """Prove the unit against its mutated copy."""
    name = f"survivor_{number}" + ("_seen_to_fail" if arguments.seen_to_fail else "")
    work = Path(arguments.build).resolve() / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    print(f"{name}: mutant copy from {'the seen-to-fail patch' if arguments.seen_to_fail else 'its patch'}", flush=True)
    # A seen-to-fail run takes an output-changing patch where one is written, else drops the invariants
    patch_name = f"survivor_{number}.patch"
    defines = ["SEEN_TO_FAIL"] if arguments.seen_to_fail else []
    if arguments.seen_to_fail and config.get("seen_to_fail_patch"):
        patch_name = f"survivor_{number}_seen_to_fail.patch"
        defines = []
    changed, renamed = make_mutant(number, work, patch_name)
    print(f"{name}: changed {', '.join(changed)}", flush=True)
    count = write_register_pairs(number, config, work, ROOT)
    print(f"{name}: {count} register pairs", flush=True)
    # Let the seen-to-fail run reach a failing trace in the base case
    if arguments.seen_to_fail and "seen_to_fail_depth" in config:
        config = dict(config, depth=config["seen_to_fail_depth"])
    sby = write_sby(number, config, work, ROOT, renamed, defines, arguments.engine)

    print(f"{name}: proving with {arguments.engine}, log in {work / 'sby.log'}", flush=True)
    return run_sby(sby, work, arguments.timeout)


def prove_readers(number, config, arguments):
    """Prove that two copies of the readers agree where the miter lets the sums differ."""
    if not arguments.seen_to_fail:
        return prove_readers_once(number, config, arguments, f"survivor_{number}_readers", None)

    # Run each seen-to-fail patch; the run fails only if every patch fails
    verdicts = []
    total = 0.0
    for patch_name in config["seen_to_fail_patches"]:
        name = Path(patch_name).stem + "_seen_to_fail"
        verdict, seconds = prove_readers_once(number, config, arguments, name, patch_name)
        print(f"{name}: {verdict} in {seconds:.0f} s", flush=True)
        verdicts.append(verdict)
        total += seconds
    others = [verdict for verdict in verdicts if verdict != "FAILED"]
    return (others[0] if others else "FAILED"), total


def prove_readers_once(number, config, arguments, name, patch_name):
    work = Path(arguments.build).resolve() / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # A seen-to-fail run gives both copies the patched readers, keeps only the properties that
    # the warp_mul4 miter and the rest of the core rely on, and looks for a trace by BMC alone
    rtl_root = ROOT
    defines = []
    mode = "prove"
    if patch_name:
        mode = "bmc"
        rtl_root, changed = patched_copy(number, work, patch_name)
        print(f"{name}: both copies from {patch_name}, changed {', '.join(changed)}", flush=True)
        config = dict(config, depth=config["seen_to_fail_depth"])
        defines = ["SEEN_TO_FAIL"]
    count = write_register_pairs(number, config, work, rtl_root)
    print(f"{name}: {count} register pairs", flush=True)
    sby = write_sby(number, config, work, rtl_root, [], defines, arguments.engine, mode)

    print(f"{name}: proving with {arguments.engine}, log in {work / 'sby.log'}", flush=True)
    return run_sby(sby, work, arguments.timeout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("number")
    parser.add_argument("--build", default=str(ROOT / "build/mutant_proofs"))
    parser.add_argument("--seen-to-fail", action="store_true")
    parser.add_argument("--part", choices=["miter", "readers"], help="run one part of a survivor that has two")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each part")
    parser.add_argument("--engine", default="smtbmc z3")
    arguments = parser.parse_args()

    number = arguments.number
    if number not in SURVIVORS:
        print(f"survivor {int(number)}: UNDECIDED in 0 s, no miter written for it", flush=True)
        sys.exit(1)
    config = SURVIVORS[number]
    parts = ["miter"] + (["readers"] if "readers" in config else [])
    if arguments.part:
        if arguments.part not in parts:
            sys.exit(f"survivor {int(number)}: no {arguments.part} proof")
        parts = [arguments.part]

    # Prove each part; the survivor is proved only when every part is
    verdicts = []
    total = 0.0
    for part in parts:
        if part == "miter":
            verdict, seconds = prove_miter(number, config, arguments)
        else:
            verdict, seconds = prove_readers(number, config["readers"], arguments)
        total += seconds
        verdicts.append(verdict)
        if len(parts) > 1:
            print(f"survivor_{number} {part}{' seen-to-fail' if arguments.seen_to_fail else ''}: {verdict} "
                  f"in {seconds:.0f} s", flush=True)

    # A seen-to-fail run must fail in every part
    if all(verdict == "PROVED" for verdict in verdicts):
        verdict = "PROVED"
    elif arguments.seen_to_fail:
        verdict = next((verdict for verdict in verdicts if verdict != "FAILED"), "FAILED")
    elif "FAILED" in verdicts:
        verdict = "FAILED"
    else:
        verdict = "UNDECIDED"
    # A single part's line names the part, so it never reads as the survivor's verdict
    label = f"survivor {int(number)}" + (f" {arguments.part}" if arguments.part else "")
    print(f"{label}{' seen-to-fail' if arguments.seen_to_fail else ''}: {verdict} "
          f"in {total:.0f} s ({arguments.engine})", flush=True)
    sys.exit(0 if verdict == "PROVED" else 1)


if __name__ == "__main__":
    main()
