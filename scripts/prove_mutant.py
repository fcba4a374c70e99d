#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROVED = 0
DIFFERENT = 1
OPEN = 2

MODEL_SCRIPT = Path(__file__).resolve().parent / "mutant_model.py"

# The kit's clock-gating cell, as rtl/clock_gate.sv instantiates it.
CLOCK_GATE = {"cell": "ICGx1_ASAP7_75t_R", "clock": "CLK", "enable": ["ENA", "SE"], "output": "GCLK"}

# Pins of the kit's SRAM macros, by their part in an operation.
SRAM_PINS = {"clock": "clk", "enable": "ce_in", "write": "we_in", "address": "addr_in", "data": "wd_in"}

# Test inputs held in the functional mode.
CONSTANTS = {"scan_en": 0, "test_mode": 0}


class Stop(Exception):
    def __init__(self, status, message):
        super().__init__(message)
        self.status = status


def run(command, log, timeout, env=None, cwd=None):
    with open(log, "w") as stream:
        stream.write("# " + " ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise Stop(OPEN, f"{Path(log).name}: time-out after {timeout} s")
        except FileNotFoundError:
            raise Stop(OPEN, f"{command[0]} is not installed")
    return result.returncode


def tail(log, lines=12):
    return "\n".join(Path(log).read_text(errors="replace").splitlines()[-lines:])


# SOURCES
# Both copies hold every source of design.json, and the patch is applied to the second.
def copy_sources(design, root, folder):
    paths = list(design["files"])
    for include in design.get("inc") or []:
        paths += [str(path.relative_to(root)) for path in (root / include).rglob("*") if path.is_file()]
    for path in paths:
        target = folder / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / path, target)


def apply_patch(patch, folder, log):
    status = run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-d", folder, "-i", patch.resolve()],
                 log, 60)
    if status != 0:
        raise Stop(OPEN, f"the patch does not apply to the present RTL:\n{tail(log)}")


def changed_files(original, mutated):
    changed = []
    for path in sorted(mutated.rglob("*")):
        if path.is_file():
            twin = original / path.relative_to(mutated)
            if not twin.exists() or twin.read_bytes() != path.read_bytes():
                changed.append(str(path.relative_to(mutated)))
    return changed


# MODEL
# Both designs are flattened into one model with a global step, and what it leaves out is this:
# - clk ticks in every step. hclk ticks in the steps that a free input picks, which covers every ratio and
#   phase of the two clocks at the resolution of one clk cycle. Metastability at the crossings is not modelled.
# - A clock gate is an enable: the registers behind it update in a step whose enable is high at the edge.
#   Glitches of the gated clock are not modelled, and scan_en and test_mode are held at 0.
# - An asynchronous clear acts in the step in which it is asserted and is released at the next edge.
# - SRAM macros are cut at their pins. Their read data is one free value that both designs share, and their pins
#   are compared wherever the macro acts on them. The models' unknown read data after an idle cycle and their
#   corruption on an unknown address are not modelled.
# - The kit's logic cells that the RTL instantiates, such as the tie cells and buffers of the ID revision, take
#   their functions from the kit's Liberty.
# - Every register starts from one free state that both designs share. rst_n and hresetn are held low and both
#   clocks tick for the first reset cycles, after which every input is free, resets included. Outputs are
#   compared in every step after the reset cycles.
# - A point is cut in both designs, and both read the original's value. Proving it equal in every step shows
#   that the cut changed nothing. A free net is an input that both designs share, and its drivers are compared.
#   With free nets the proof holds for every input sequence of the unit inside, and a difference there is no
#   counterexample at the top.
def build_models(args, design, out, original, mutated, clocks, resets):
    copy_job = {
        "stage": "copy",
        "top": design["top"],
        "files": design["files"],
        "includes": design.get("inc") or [],
        "defines": design.get("defines") or {},
        "boxes": [str(Path(path).resolve()) for path in args.boxes],
        "cells": [str(Path(path).resolve()) for path in args.cells],
        "clock_gate": CLOCK_GATE,
        "sram_pins": SRAM_PINS,
        "clocks": clocks,
        "points": args.point,
        "free": args.free,
    }
    for name, folder in (("gold", original), ("gate", mutated)):
        job = dict(copy_job, name=name, root=str(folder), output=str(out / f"{name}.il"))
        job_file = out / f"{name}.json"
        job_file.write_text(json.dumps(job, indent=1))
        env = dict(os.environ, MUTANT_MODEL_JOB=str(job_file))
        status = run([args.yosys, "-q", "-y", MODEL_SCRIPT], out / f"{name}.log", args.model_time, env=env)
        if status != 0:
            raise Stop(OPEN, f"the {name} model failed:\n{tail(out / f'{name}.log')}")

    miter_job = {
        "stage": "miter",
        "gold": str(out / "gold.il"),
        "gate": str(out / "gate.il"),
        "constants": CONSTANTS,
        "resets": resets,
        "reset_cycles": args.reset_cycles,
        "points": args.point,
        "free": args.free,
        "output_il": str(out / "miter.il"),
        "output_aig": str(out / "miter.aig"),
        "output_map": str(out / "miter.aim"),
        "output_ywmap": str(out / "miter.ywa"),
    }
    job_file = out / "miter.json"
    job_file.write_text(json.dumps(miter_job, indent=1))
    env = dict(os.environ, MUTANT_MODEL_JOB=str(job_file))
    status = run([args.yosys, "-q", "-y", MODEL_SCRIPT], out / "miter.log", args.model_time, env=env)
    if status != 0:
        raise Stop(OPEN, f"the miter failed:\n{tail(out / 'miter.log')}")


# PROOF
# Signal correspondence merges what is equal in both designs by induction, and often proves the whole miter.
# What it leaves goes to property directed reachability and to interpolation side by side, and the first of
# them to prove the miter or to find a difference decides.
ENGINES = {
    "property directed reachability": "pdr -T {seconds}",
    "interpolation": "int -T {seconds}",
}


def constant_output(aig):
    with open(aig, "rb") as stream:
        header = stream.readline().split()
        if header[0] != b"aig" or header[3] != b"0" or header[4] != b"1":
            return None
        return int(stream.readline())


def engine_verdict(log, cex):
    text = log.read_text(errors="replace")
    if re.search(r"^Property proved\.", text, re.M):
        return "proved"
    if re.search(r"^Output 0 of miter .* was asserted in frame \d+", text, re.M) and cex.exists():
        return "different"
    return None


def prove(args, out, deadline):
    log = out / "scorr.log"
    script = (f"read_aiger {out / 'miter.aig'}; print_stats; &get -n; &scorr -C 2000; &put; print_stats; "
              f"write_aiger {out / 'reduced.aig'}")
    status = run([args.abc, "-c", script], log, max(60, int(deadline - time.time())))
    if status != 0 or not (out / "reduced.aig").exists():
        raise Stop(OPEN, f"signal correspondence stopped with exit {status}:\n{tail(log)}")
    if constant_output(out / "reduced.aig") == 0:
        return "proved", "signal correspondence"

    left = int(deadline - time.time())
    if left < 10:
        raise Stop(OPEN, f"no time left after signal correspondence ({args.time} s in all)")
    running = {}
    for index, (engine, command) in enumerate(ENGINES.items()):
        log = out / f"engine{index}.log"
        cex = out / f"engine{index}.aiw"
        script = f"read_aiger {out / 'reduced.aig'}; print_stats; {command.format(seconds=left)}; write_cex -a {cex}"
        stream = open(log, "w")
        process = subprocess.Popen([args.abc, "-c", script], stdout=stream, stderr=subprocess.STDOUT)
        running[process.pid] = (engine, process, log, cex, stream)
    try:
        while running and time.time() < deadline + 60:
            time.sleep(1)
            for pid, (engine, process, log, cex, stream) in list(running.items()):
                if process.poll() is None:
                    continue
                del running[pid]
                stream.close()
                verdict = engine_verdict(log, cex)
                if verdict == "different":
                    shutil.copy(cex, out / "cex.aiw")
                if verdict:
                    return verdict, engine
    finally:
        for engine, process, log, cex, stream in running.values():
            process.kill()
            process.wait()
            stream.close()
    return "open", " and ".join(ENGINES)


# COUNTEREXAMPLE
def rtlil_ports(path):
    ports = {}
    pattern = re.compile(r"^\s*wire (?:width (\d+) )?(input|output) \d+ \\(\S+)$")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                ports[match.group(3)] = (match.group(2), int(match.group(1) or 1))
    return ports


def read_vcd(path, wanted):
    codes = {}
    changes = {name: {} for name in wanted}
    depth = 0
    period = None
    step = 0
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                depth += 1
            elif words[0] == "$upscope":
                depth -= 1
            elif words[0] == "$var" and depth == 1 and words[4] in wanted:
                codes.setdefault(words[3], []).append(words[4])
            elif words[0].startswith("#"):
                stamp = int(words[0][1:])
                if stamp and period is None:
                    period = stamp
                step = stamp // period if period else 0
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    changes[name][step] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2:
                for name in codes.get(words[1], []):
                    changes[name][step] = words[0][1:]
    return changes


def value_at(changes, step):
    value = None
    for when in sorted(changes):
        if when > step:
            break
        value = changes[when]
    return value


def model_steps(args, out, ports, clocks, compared):
    status = run(["yosys-witness", "aiw2yw", out / "cex.aiw", out / "miter.ywa", out / "cex.yw"],
                 out / "witness.log", 300)
    if status != 0:
        raise Stop(OPEN, f"the counterexample could not be read:\n{tail(out / 'witness.log')}")
    command = f"read_rtlil {out / 'miter.il'}; sim -r {out / 'cex.yw'} -scope miter -vcd {out / 'cex.vcd'}"
    status = run([args.yosys, "-q", "-p", command], out / "cex_model.log", args.model_time)
    if status != 0:
        raise Stop(OPEN, f"the counterexample could not be replayed on the model:\n{tail(out / 'cex_model.log')}")
    wanted = set(ports) | {f"diff::{name}" for name in compared} | {"trigger"}
    wanted |= {f"formal::tick::{name}" for name in clocks}
    return read_vcd(out / "cex.vcd", wanted)


def stimulus_from(changes, frames, ports, clocks, resets, window):
    stimulus = []
    for step in range(frames):
        values = {}
        for name, (direction, width) in ports.items():
            if direction != "input" or name in clocks:
                continue
            if name in CONSTANTS:
                values[name] = CONSTANTS[name]
            elif name in resets and step < window:
                values[name] = resets[name]
            else:
                bits = value_at(changes.get(name, {}), step)
                values[name] = int(bits, 2) if bits and set(bits) <= {"0", "1"} else 0
        for name, kind in clocks.items():
            if kind == "tick":
                bits = value_at(changes.get(f"formal::tick::{name}", {}), step)
                values[f"tick::{name}"] = 1 if step < window or bits == "1" else 0
        stimulus.append(values)
    return stimulus


def trace_table(stimulus, ports, window):
    narrow = [name for name in stimulus[0] if name.startswith("tick::") or ports[name][1] <= 12]
    wide = [name for name in stimulus[0] if name not in narrow]
    lines = ["step  " + "  ".join(narrow) + "  wide inputs where they change"]
    previous = {}
    for step, values in enumerate(stimulus):
        row = f"{step:4d}  " + "  ".join(f"{values[name]:>{len(name)}x}" for name in narrow)
        changes = [f"{name}={values[name]:x}" for name in wide if values[name] != previous.get(name)]
        if step < window:
            row += "  reset window"
        elif changes:
            row += "  " + " ".join(changes)
        lines.append(row)
        previous = values
    return "\n".join(lines) + "\n"


# REPLAY
# The inputs of the counterexample drive the original and the mutated RTL in the simulator, with the SRAM
# models and the kit's models of the cells that the RTL instantiates, and only a difference at the ports there
# counts as a counterexample.
def replay_bench(ports, clocks, top, order):
    inputs = [name for name in order if not name.startswith("tick::")]
    ticks = [name for name in order if name.startswith("tick::")]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    width = sum(ports[name][1] for name in inputs) + len(ticks)
    lines = ["`timescale 1ns/1ps", "", "module mutant_replay;", ""]
    lines += [f"  logic {name} = 1'b0;" for name in clocks]
    lines += [f"  logic [{ports[name][1] - 1}:0] {name};" for name in inputs]
    lines += [f"  logic {name.replace('::', '_')};" for name in ticks]
    lines += [f"  wire [{ports[name][1] - 1}:0] {name};" for name in outputs]
    lines += [f"  logic [{width - 1}:0] word;", "  integer file;", "  integer step;", "  string path;", ""]
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]
    packed = ", ".join(name.replace("::", "_") for name in order)
    shown = " ".join(f"{name}=%h" for name in outputs)
    lines += [
        "  initial begin",
        "    if (!$value$plusargs(\"stimulus=%s\", path)) $fatal(1, \"no stimulus file\");",
        "    file = $fopen(path, \"r\");",
        "    step = 0;",
        "    while ($fscanf(file, \"%h\\n\", word) == 1) begin",
        f"      {{{packed}}} = word;",
        "      #1;",
        f"      $display(\"STEP %0d {shown}\", step, {', '.join(outputs)});",
        "      #1;",
    ]
    for name in clocks:
        tick = f"tick::{name}"
        lines.append(f"      {name} = {tick.replace('::', '_')};" if tick in ticks else f"      {name} = 1'b1;")
    lines += ["      #1;"] + [f"      {name} = 1'b0;" for name in clocks]
    lines += ["      #1;", "      step = step + 1;", "    end", "    $display(\"REPLAY END %0d\", step);",
              "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def replay(args, out, folder, label, files, bench, stimulus_file):
    log = out / f"replay_{label}.log"
    command = args.simulator.split() + ["--top", "mutant_replay"] + [folder / path for path in files]
    for model in args.models:
        command += ["-v", Path(model).resolve()]
    command += [bench, f"+stimulus={stimulus_file}"]
    status = run(command, log, args.model_time, cwd=out)
    text = log.read_text(errors="replace")
    if status != 0 or "REPLAY END" not in text:
        raise Stop(OPEN, f"the replay on the {label} RTL failed:\n{tail(log)}")
    steps = {}
    for line in text.splitlines():
        if line.startswith("STEP "):
            words = line.split()
            steps[int(words[1])] = dict(word.split("=", 1) for word in words[2:])
    return steps


def counterexample(args, out, result, design, clocks, resets, original, mutated):
    cut = set(args.point) | set(args.free)
    ports = {name: value for name, value in rtlil_ports(out / "gold.il").items()
             if "::" not in name and name not in cut}
    compared = [name[len("diff::"):] for name in re.findall(r"wire \\(diff::\S+)", (out / "miter.il").read_text())]
    changes = model_steps(args, out, ports, clocks, compared)
    triggered = [step for step, value in changes["trigger"].items() if value == "1"]
    if not triggered:
        raise Stop(OPEN, "the counterexample does not reach a difference when replayed on the model")
    last = min(triggered)
    differing = sorted(name for name in compared if value_at(changes[f"diff::{name}"], last) == "1")
    stimulus = stimulus_from(changes, last + 1, ports, clocks, resets, args.reset_cycles)
    (out / "trace.txt").write_text(trace_table(stimulus, ports, args.reset_cycles))
    result["model_step"] = last
    result["model_differences"] = differing
    where = ", ".join(differing)
    print(f"mutant: the models differ at {where} in step {last}; inputs in {out / 'trace.txt'}")

    port_differences = [name for name in differing if name in ports]
    if args.free:
        result["reason"] = f"the designs differ at {where} in step {last} of a model with free nets, " \
                           "which is no counterexample at the top"
        return OPEN
    if not port_differences:
        result["reason"] = f"the designs differ at {where} in step {last} of the model, which is no port"
        return OPEN
    if not args.simulator:
        raise Stop(OPEN, "no simulator given to replay the counterexample on the RTL")

    order = list(stimulus[0])
    widths = [1 if name.startswith("tick::") else ports[name][1] for name in order]
    packed = []
    for values in stimulus:
        word = 0
        for name, width in zip(order, widths):
            word = (word << width) | (values[name] & ((1 << width) - 1))
        packed.append(f"{word:x}")
    stimulus_file = out / "stimulus.hex"
    stimulus_file.write_text("\n".join(packed) + "\n")
    bench = out / "mutant_replay.sv"
    bench.write_text(replay_bench(ports, clocks, design["top"], order))
    gold = replay(args, out, original, "original", design["files"], bench, stimulus_file)
    gate = replay(args, out, mutated, "mutated", design["files"], bench, stimulus_file)

    # A difference counts only where both values are known. An output that is unknown in one design, such as a
    # data register that no reset sets, shows no difference by itself.
    unknown = []
    for step in range(args.reset_cycles, len(stimulus)):
        seen = [name for name in gold.get(step, {}) if gold[step][name] != gate.get(step, {}).get(name)]
        known = [name for name in seen if re.fullmatch(r"[0-9a-f]+", gold[step][name] + gate[step][name])]
        unknown += [f"{name} in step {step}" for name in seen if name not in known]
        if known:
            result["verdict"] = "different"
            result["replay_step"] = step
            result["replay_outputs"] = {name: {"original": gold[step][name], "mutated": gate[step][name]}
                                        for name in known}
            result["summary"] = f"different at {', '.join(known)} in step {step}, replayed on the RTL"
            return DIFFERENT
    result["reason"] = f"the model differs at {where} in step {last}, but the replay on the RTL shows no " \
                       "difference of known values" + (f" (unknown in one design: {', '.join(unknown)})" if unknown else "")
    return OPEN


def check(args, out, result):
    root = args.design.resolve().parent
    design = json.loads(args.design.read_text())
    if not args.patch.is_file():
        raise Stop(OPEN, f"{args.patch} is missing")
    if not args.boxes:
        raise Stop(OPEN, "no Liberty given for the clock gate and the macros")
    deadline = time.time() + args.time
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    original = out / "original"
    mutated = out / "mutated"
    copy_sources(design, root, original)
    copy_sources(design, root, mutated)
    apply_patch(args.patch, mutated, out / "patch.log")
    changed = changed_files(original, mutated)
    if not changed:
        raise Stop(OPEN, "the patch changes nothing")
    result["changed"] = changed

    clocks = {entry["port"]: ("step" if index == 0 else "tick") for index, entry in enumerate(design["clocks"])}
    resets = {}
    for entry in [design["reset"]] + (design.get("more_resets") or []):
        resets[entry["port"]] = 0 if entry["active"] == "low" else 1

    build_models(args, design, out, original, mutated, clocks, resets)
    start = time.time()
    verdict, engine = prove(args, out, deadline)
    result["engine"] = engine
    result["proof_seconds"] = round(time.time() - start, 1)
    if verdict == "proved":
        result["verdict"] = "proved"
        result["summary"] = f"proved by {engine}"
        return PROVED
    if verdict == "open":
        raise Stop(OPEN, f"no proof and no difference within {args.time} s")
    return counterexample(args, out, result, design, clocks, resets, original, mutated)


def main():
    parser = argparse.ArgumentParser(description="Proves the RTL with one mutant equal to the RTL without it at "
                                                 "the top's ports, from reset, in the functional mode.")
    parser.add_argument("patch", type=Path, help="patch that makes the mutant, applied with patch -p1")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--out", type=Path, help="work folder (default build/mutants/NAME)")
    parser.add_argument("--boxes", action="append", default=[], help="Liberty of the clock gate and the macros")
    parser.add_argument("--cells", action="append", default=[],
                        help="Liberty of the logic cells that the RTL instantiates, read with their functions")
    parser.add_argument("--models", action="append", default=[],
                        help="simulation models of the cells and the macros, for the replay")
    parser.add_argument("--point", action="append", default=[], help="net cut and compared in both designs")
    parser.add_argument("--free", action="append", default=[], help="net replaced by one input of both designs")
    parser.add_argument("--time", type=int, default=900, help="seconds for the whole run")
    parser.add_argument("--model-time", type=int, default=900, help="seconds for each model step")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--simulator", help="simulator command for the replay of a counterexample on the RTL")
    args = parser.parse_args()
    args.point = [net for item in args.point for net in item.split(",") if net]
    args.free = [net for item in args.free for net in item.split(",") if net]

    name = args.patch.name.removesuffix(".patch")
    out = (args.out or Path("build") / "mutants" / name).resolve()
    result = {"mutant": name, "patch": str(args.patch), "points": args.point, "free": args.free, "verdict": "open"}
    start = time.time()
    try:
        status = check(args, out, result)
    except Stop as stop:
        status = stop.status
        result["reason"] = str(stop)
    result["seconds"] = round(time.time() - start, 1)
    out.mkdir(parents=True, exist_ok=True)
    (out / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    summary = result.get("summary") or f"open, {result.get('reason', 'no verdict')}"
    print(f"mutant {name}: {summary} ({result['seconds']:.0f} s in all)")
    return status


if __name__ == "__main__":
    sys.exit(main())
