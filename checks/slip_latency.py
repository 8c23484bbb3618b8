#!/usr/bin/env python3
import argparse
import bisect
import json
import shutil
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rtl_sim
from rtl_sim import CheckError, Verdict

LANES = 4
CARRIERS = 4
GROUPS = ("lte", "nr")

# A slip decided in cycle D is at every lane's loop_ pins in D + 3 and in the lane's input register in D + 4
# (specification, section Slip broadcast). A slip at the pins in cycle t applies to each carrier's first
# output whose sampling instant, its egress cycle less S, is t or later (interface specification, section Loop
# inputs).
PINS_LATENCY = 3
INPUT_LATENCY = 4
SAMPLE_LEAD = 40
INDEX_BITS = 29

# With deferral on, the slip is pending in each carrier's read position from D + 41 (LTE) or D + 32 (NR), and
# every carrier applies it at its next slip point, an output of its symbol timer (interface specification,
# section Slip deferral). A strobe at the pins in cycle t loads the first NR round whose carrier 0 output leaves
# in t + 36 or later, or the first egress period whose LTE carrier 0 slot is in t + 19 or later, and sets
# T = H - K. Indices are by group, LTE first.
FINAL_PATCH = rtl_sim.ROOT / "eco" / "final.patch"
# An NR request that reaches the read side while carriers 0 to 2 of a round form their outputs is held until
# carrier 3's step, so NR pending comes in D + 32 to D + 35, in one cycle for every lane and carrier.
PENDING_LATENCY = ((41, 41), (32, 35))
LOAD_LEAD = (19, 36)
LOAD_OUTPUT = (3, 14)
LOAD_SPAN = (28, 4)                              # cycles from carrier 0 to carrier 3 of one period or round


# Stages of the slip path, from the loop filter's decision to the lane's egress port. For the final the pending
# registers are printed as they change, since a deferred slip holds them for hundreds of cycles, and the lanes'
# strobe, read start, deferral, numerology, NR rate and phase step pins are printed beside them.
def watch_lines(final=False):
    lines = []
    if final:
        lines += ["  logic [1:0] pending_held [2][4][4];", "  logic [1:0] defer_held [4];",
                  "  logic [37:0] numerology_held [2][4];", "  logic [23:0] rate_held [4];", ""]
    lines.append("  task automatic watch();")
    for group, name in enumerate(GROUPS):
        loop = f"dut.u_{name}_loop"
        lines.append(f"    if ({loop}.decide === 1'b1 && ({loop}.advance === 1'b1 || {loop}.retard === 1'b1))")
        lines.append(f'      $display("DECIDE {group} %0d %0d", core_cycle, {loop}.retard);')
        lines.append(f"    if (dut.slip[{group}] === 1'b1)")
        lines.append(f'      $display("LOOP {group} %0d", core_cycle);')
        for lane in range(LANES):
            instance = f"dut.u_lane{lane}"
            stages = {
                "PINS": (f"{instance}.loop_slip[{group}]", f"{instance}.loop_slip_retard[{group}]"),
                "INPUT": (f"{instance}.slip_q[{group}]", f"{instance}.slip_retard_q[{group}]"),
                "REQUEST": (f"{instance}.u_{name}.slip_request", f"{instance}.u_{name}.slip_retard"),
            }
            for stage, (slip, retard) in stages.items():
                lines.append(f"    if ({slip} === 1'b1)")
                lines.append(f'      $display("{stage} {group} {lane} %0d %0d", core_cycle, {retard});')
            for carrier in range(CARRIERS):
                position = f"{instance}.u_{name}.u_read.g_position[{carrier}].u_position"
                if final:
                    held = f"pending_held[{group}][{lane}][{carrier}]"
                    lines.append(f"    if ({{{position}.pending, {position}.pending_retard}} !== {held}) begin")
                    lines.append(f"      {held} = {{{position}.pending, {position}.pending_retard}};")
                    lines.append(f'      $display("PENDING {group} {lane} %0d {carrier} %b %b", core_cycle, '
                                 f"{held}[1], {held}[0]);")
                    lines.append("    end")
                else:
                    lines.append(f"    if ({position}.pending === 1'b1)")
                    lines.append(f'      $display("PENDING {group} {lane} %0d {carrier}", core_cycle);')
            if final:
                lines.append(f"    if ({instance}.loop_symbol_start[{group}] !== 1'b0)")
                lines.append(f'      $display("STROBE {group} {lane} %0d %b %b", core_cycle, '
                             f"{instance}.loop_symbol_start[{group}], {instance}.loop_symbol_long[{group}]);")
                lines.append(f"    if ({instance}.loop_read_start[{group}] !== 1'b0)")
                lines.append(f'      $display("READ_START {group} {lane} %0d", core_cycle);')
                numerology = (f"{{{instance}.ctl_{name}_symbol_len, {instance}.ctl_{name}_cp_normal, "
                              f"{instance}.ctl_{name}_cp_long, {instance}.ctl_{name}_long_cp_period}}")
                held = f"numerology_held[{group}][{lane}]"
                lines.append(f"    if ({numerology} !== {held}) begin")
                lines.append(f"      {held} = {numerology};")
                lines.append(f'      $display("NUMEROLOGY {group} {lane} %0d %0d %0d %0d %0d", core_cycle, '
                             f"{held}[37:25], {held}[24:15], {held}[14:5], {held}[4:0]);")
                lines.append("    end")
            port = f"dmd{lane}_{name}"
            lines.append(f"    if ({port}_valid !== 1'b0)")
            lines.append(f'      $display("EGRESS {group} {lane} %0d %0d %0d %h", core_cycle, {port}_carrier, '
                         f"{port}_slip, {port}_data);")
    if final:
        for lane in range(LANES):
            instance = f"dut.u_lane{lane}"
            lines.append(f"    if ({instance}.ctl_defer_enable !== defer_held[{lane}]) begin")
            lines.append(f"      defer_held[{lane}] = {instance}.ctl_defer_enable;")
            lines.append(f'      $display("DEFER {lane} %0d %b", core_cycle, {instance}.ctl_defer_enable);')
            lines.append("    end")
            lines.append(f"    if ({instance}.loop_nr_rate !== rate_held[{lane}]) begin")
            lines.append(f"      rate_held[{lane}] = {instance}.loop_nr_rate;")
            lines.append(f'      $display("RATE {lane} %0d %h", core_cycle, {instance}.loop_nr_rate);')
            lines.append("    end")
            lines.append(f"    if ({instance}.loop_nr_step_valid !== 1'b0)")
            lines.append(f'      $display("STEP {lane} %0d %b %h", core_cycle, {instance}.loop_nr_step_valid, '
                         f"{instance}.loop_nr_step);")
    lines += ["  endtask", ""]
    return "\n".join(lines)


def first_at_or_after(cycles, start, end):
    later = [cycle for cycle in cycles if start <= cycle < end]
    return min(later) if later else None


# FINAL SOURCES
# The final patch also changes the models and benches, so the copy takes those folders as well. The lane of the
# final has files that the base lacks, so the design's patterns are matched in the copy.
def final_sources(work, patches):
    copy = work / "source"
    shutil.rmtree(copy, ignore_errors=True)
    for folder in ("rtl", "model", "tb"):
        shutil.copytree(rtl_sim.ROOT / folder, copy / folder)
    for patch in [FINAL_PATCH] + list(patches):
        rtl_sim.run_tool(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(Path(patch).resolve())],
                         work / f"patch_{Path(patch).stem}.log", 60)
    description = json.loads((rtl_sim.ROOT / "designs" / "rxa.json").read_text())
    files = []
    for pattern in description["files"]:
        matches = sorted(copy.glob(pattern))
        if not matches:
            raise CheckError(f"{pattern} matches no file of the final sources")
        files += [match for match in matches if match not in files]
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, default=rtl_sim.ROOT / "build" / "checks" / "slip_latency")
    parser.add_argument("--final", action="store_true", help="the final revision, with slip deferral on")
    parser.add_argument("--patch", action="append", default=[], type=Path,
                        help="patch applied to a copy of rtl/, after the final patch with --final")
    arguments = parser.parse_args()

    verdict = Verdict("SLIP LATENCY FINAL" if arguments.final else "SLIP LATENCY")
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    try:
        if arguments.final:
            files = final_sources(work, arguments.patch)
        else:
            files = rtl_sim.sources(work, patches=arguments.patch)
        files.append(rtl_sim.rtl_models(work))
        (work / "slip_latency_watch.svh").write_text(watch_lines(arguments.final))
        checks = Path(__file__).resolve().parent
        top = "slip_latency_final_tb" if arguments.final else "slip_latency_tb"
        image = rtl_sim.icarus_build(work, top, files + [checks / f"{top}.sv"], [checks, work])
        output = rtl_sim.icarus_run(work, image, "slips")
        if "DONE" not in output:
            harness = [line for line in output if line.startswith("HARNESS")]
            raise CheckError(f"the simulation did not finish {harness[:1]}")
        if arguments.final:
            analyse_final(output, verdict)
        else:
            analyse(output, verdict)
    except CheckError as error:
        verdict.fail(str(error))

    print(f"run time {time.monotonic() - started:.0f} s", flush=True)
    verdict.finish()


class Records:
    def __init__(self):
        self.decisions = defaultdict(list)           # cycle and direction, by group
        self.loop = defaultdict(list)                # cycles, by group
        self.stages = defaultdict(list)              # cycle and direction, by stage, group and lane
        self.pending = defaultdict(list)             # cycles, by group, lane and carrier
        self.pending_changes = defaultdict(list)     # cycle, pending and direction, by group, lane and carrier
        self.egress = defaultdict(dict)              # carrier, slip flag and data by cycle, by group and lane
        self.strobes = defaultdict(list)             # cycle and long-CP mark, by group and lane
        self.read_starts = defaultdict(list)         # cycles, by group and lane
        self.numerology = defaultdict(list)          # cycle and fields, by group and lane
        self.defer = defaultdict(list)               # cycle and value, by lane
        self.rates = defaultdict(list)               # cycle and NR rate deviation, by lane
        self.steps = defaultdict(list)               # cycle, valid and NR phase step, by lane


def parse(output, verdict):
    records = Records()
    for line in output:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "DECIDE":
            records.decisions[int(fields[1])].append((int(fields[2]), int(fields[3])))
        elif fields[0] == "LOOP":
            records.loop[int(fields[1])].append(int(fields[2]))
        elif fields[0] in ("PINS", "INPUT", "REQUEST"):
            records.stages[fields[0], int(fields[1]), int(fields[2])].append((int(fields[3]), fields[4]))
        elif fields[0] == "PENDING" and len(fields) == 5:
            records.pending[int(fields[1]), int(fields[2]), int(fields[4])].append(int(fields[3]))
        elif fields[0] == "PENDING":
            records.pending_changes[int(fields[1]), int(fields[2]), int(fields[4])].append(
                (int(fields[3]), fields[5], fields[6]))
        elif fields[0] == "EGRESS":
            if any(set(field) - set("0123456789abcdef") for field in fields[4:7]):
                verdict.fail(f"lane {fields[2]} {GROUPS[int(fields[1])]} egress unknown in cycle {fields[3]}")
                continue
            records.egress[int(fields[1]), int(fields[2])][int(fields[3])] = (int(fields[4]), int(fields[5]),
                                                                              fields[6])
        elif fields[0] == "STROBE":
            if fields[4] != "1" or fields[5] not in ("0", "1"):
                verdict.fail(f"lane {fields[2]} {GROUPS[int(fields[1])]} strobe pins unknown in cycle {fields[3]}")
                continue
            records.strobes[int(fields[1]), int(fields[2])].append((int(fields[3]), int(fields[5])))
        elif fields[0] == "READ_START":
            records.read_starts[int(fields[1]), int(fields[2])].append(int(fields[3]))
        elif fields[0] == "NUMEROLOGY":
            records.numerology[int(fields[1]), int(fields[2])].append((int(fields[3]), tuple(fields[4:8])))
        elif fields[0] == "DEFER":
            records.defer[int(fields[1])].append((int(fields[2]), fields[3]))
        elif fields[0] == "RATE":
            records.rates[int(fields[1])].append((int(fields[2]), fields[3]))
        elif fields[0] == "STEP":
            records.steps[int(fields[1])].append((int(fields[2]), fields[3], fields[4]))
    return records


# SAME EGRESS IN EVERY LANE
# Every lane takes the same DFE stream, so aligned lanes give the same samples in the same cycles.
def same_egress(records, verdict):
    for group, name in enumerate(GROUPS):
        reference = records.egress[group, 0]
        if not reference:
            verdict.fail(f"no {name} egress in lane 0")
            continue
        for lane in range(1, LANES):
            differing = sorted(cycle for cycle in set(reference) | set(records.egress[group, lane])
                               if reference.get(cycle) != records.egress[group, lane].get(cycle))
            if differing:
                verdict.fail(f"{name} egress of lane {lane} differs from lane 0 in {len(differing)} cycles, "
                             f"first in cycle {differing[0]}")


def analyse(output, verdict):
    records = parse(output, verdict)
    decisions = records.decisions
    loop = records.loop
    stages = records.stages
    pending = records.pending
    egress = records.egress
    same_egress(records, verdict)

    for group, name in enumerate(GROUPS):
        if len(decisions[group]) < 2:
            verdict.fail(f"{len(decisions[group])} {name} slip decisions, 2 expected")
        bounds = [cycle for cycle, _ in decisions[group]] + [10 ** 9]
        for index, (decided, retard) in enumerate(decisions[group]):
            end = bounds[index + 1]
            direction = "retard" if retard else "advance"
            title = f"{name} {direction} slip decided in cycle {decided}"
            figures = {}

            loop_out = first_at_or_after(loop[group], decided, end)
            figures["loop output register"] = [loop_out]
            for stage, label in (("PINS", "lane loop_slip pins"), ("INPUT", "lane input register slip_q"),
                                 ("REQUEST", "read side slip_request")):
                seen = []
                for lane in range(LANES):
                    cycles = [cycle for cycle, _ in stages[stage, group, lane]]
                    seen.append(first_at_or_after(cycles, decided, end))
                    directions = {bit for cycle, bit in stages[stage, group, lane] if cycle == seen[-1]}
                    if seen[-1] is not None and directions != {str(retard)}:
                        verdict.fail(f"{title}: lane {lane} {label} has the wrong direction")
                figures[label] = seen
            figures["read position pending"] = [first_at_or_after(pending[group, lane, carrier], decided, end)
                                                for lane in range(LANES) for carrier in range(CARRIERS)]

            # Each carrier's first output that the slip may move, in every lane
            slipped = []
            for lane in range(LANES):
                pins = figures["lane loop_slip pins"][lane]
                for carrier in range(CARRIERS):
                    outputs = sorted((cycle, value) for cycle, value in egress[group, lane].items()
                                     if value[0] == carrier and decided <= cycle < end)
                    flagged = [cycle for cycle, value in outputs if value[1]]
                    due = [cycle for cycle, _ in outputs if pins is not None and cycle - SAMPLE_LEAD >= pins]
                    slipped.append(flagged[0] if flagged else None)
                    if len(flagged) != 1:
                        verdict.fail(f"{title}: lane {lane} carrier {carrier} flags {len(flagged)} slipped outputs")
                    elif not due or flagged[0] != due[0]:
                        verdict.fail(f"{title}: lane {lane} carrier {carrier} flags its output in cycle "
                                     f"{flagged[0]}, the rule names cycle {due[0] if due else None}")
                    if group == 0 and flagged:
                        before = [value for cycle, value in outputs if cycle < flagged[0]]
                        if before:
                            step = (int(egress[group, lane][flagged[0]][2], 16)
                                    - int(before[-1][2], 16)) % (1 << INDEX_BITS)
                            if step != (0 if retard else 2):
                                verdict.fail(f"{title}: lane {lane} carrier {carrier} steps {step} samples")
            figures["slipped egress"] = slipped

            for label, cycles in figures.items():
                if None in cycles:
                    verdict.fail(f"{title}: {label} never held it")
                    continue
                offsets = sorted({cycle - decided for cycle in cycles})
                if label in ("read position pending", "slipped egress"):
                    lanes = [cycles[lane * CARRIERS:(lane + 1) * CARRIERS] for lane in range(LANES)]
                    if any(lane != lanes[0] for lane in lanes):
                        verdict.fail(f"{title}: {label} differs between lanes")
                elif len(offsets) > 1:
                    verdict.fail(f"{title}: {label} in D + {offsets}, not in one cycle in every lane")
                shown = ", ".join(f"D + {offset}" for offset in offsets)
                print(f"{title}: {label} {shown}", flush=True)

            for label, limit in (("lane loop_slip pins", PINS_LATENCY), ("lane input register slip_q", INPUT_LATENCY)):
                offsets = [cycle - decided for cycle in figures[label] if cycle is not None]
                if offsets and max(offsets) > limit:
                    verdict.fail(f"{title}: {label} in D + {max(offsets)}, later than D + {limit}")


# FINAL REVISION
def analyse_final(output, verdict):
    records = parse(output, verdict)
    same_egress(records, verdict)
    for group, name in enumerate(GROUPS):
        analyse_group(records, group, name, verdict)


def lanes_agree(values, verdict, message):
    if any(value != values[0] for value in values):
        verdict.fail(f"{message} differs between lanes: {values}")
        return False
    return True


def group_setup(records, group, name, first_output, verdict):
    starts = [records.read_starts[group, lane] for lane in range(LANES)]
    if any(len(cycles) != 1 for cycles in starts) or any(cycles != starts[0] for cycles in starts):
        verdict.fail(f"{name} read starts at the lanes' pins in cycles {starts}, one in the same cycle expected")
        return None
    read_start = starts[0][0]
    if first_output <= read_start:
        verdict.fail(f"{name} first output in cycle {first_output} is not after the read start in cycle {read_start}")
        return None

    # The deferral enable must hold from the first output's sampling instant on
    for lane in range(LANES):
        changes = [(cycle, value[1 - group]) for cycle, value in records.defer[lane]]
        before = [bit for cycle, bit in changes if cycle <= first_output - SAMPLE_LEAD]
        later = [bit for cycle, bit in changes if cycle > first_output - SAMPLE_LEAD]
        if not before or before[-1] != "1" or any(bit != "1" for bit in later):
            verdict.fail(f"{name} deferral is not on at lane {lane}'s ctl_defer_enable pins for every output")
            return None

    # Slip points are unspecified if the numerology changes while the group reads
    fields = []
    for lane in range(LANES):
        changes = records.numerology[group, lane]
        before = [value for cycle, value in changes if cycle <= read_start]
        if not before or any(cycle > read_start for cycle, _ in changes):
            verdict.fail(f"{name} numerology at lane {lane}'s pins changes while the group reads")
            return None
        fields.append(before[-1])
    if not lanes_agree(fields, verdict, f"{name} numerology"):
        return None
    try:
        symbol_len, cp_normal, cp_long, period = (int(field) for field in fields[0])
    except ValueError:
        verdict.fail(f"{name} numerology at the lanes' pins is unknown: {fields[0]}")
        return None
    print(f"{name}: symbol length {symbol_len}, normal CP {cp_normal}, long CP {cp_long}, long-CP period {period}",
          flush=True)
    return symbol_len, cp_normal, cp_long, period


# Outputs that a lane's strobes load, by carrier and egress cycle, with the long-CP mark
def strobe_loads(records, group, name, lane, outputs, verdict):
    loads = {}
    heads = [cycle for cycle, value in outputs if value[0] == 0]
    for strobe, mark in records.strobes[group, lane]:
        chosen = [cycle for cycle in heads if cycle >= strobe + LOAD_LEAD[group]]
        if not chosen:
            continue
        if chosen[0] == heads[0]:
            verdict.note(f"{name} lane {lane} strobe in cycle {strobe} selects the first outputs and is ignored")
            continue
        for carrier in range(CARRIERS):
            found = [cycle for cycle, value in outputs
                     if value[0] == carrier and chosen[0] <= cycle <= chosen[0] + LOAD_SPAN[group]]
            if not found:
                verdict.fail(f"{name} lane {lane} strobe in cycle {strobe} selects no output of carrier {carrier}")
                continue
            loads[carrier, found[0]] = mark
    return loads


# SYMBOL TIMER AND DEFERRAL RULE
# The timer is rebuilt from the specification's rule out of what the lane's pins and ports show: its outputs,
# its read start and its strobes. Each output is a slip point or not, and applies the slip pending for it exactly
# when it is one. A due NR retard would be the one exception, and analyse_group holds the NR rate and phase steps
# at 0 so that none arises.
def walk_carrier(group, name, lane, carrier, outputs, loads, requests, numerology, verdict):
    symbol_len, cp_normal, cp_long, period = numerology
    offset = cp_normal >> 2
    statuses = {}
    points = 0
    flags = 0
    count = None
    symbol = 0
    pending = None
    next_request = 0
    previous = None
    misses = []
    label = f"{name} lane {lane} carrier {carrier}"
    for index, (cycle, (_, flag, data)) in enumerate(outputs):
        while next_request < len(requests) and requests[next_request][0] <= cycle - SAMPLE_LEAD:
            if pending is not None:
                statuses[pending[1]] = ("replaced",)
            pending = requests[next_request] + (index,)
            next_request += 1

        point = False
        if index == 0:
            if pending is not None:
                statuses[pending[1]] = ("discarded",)
                pending = None
            count = offset
            symbol = 0
        else:
            point = count <= 1
            mark = loads.get((carrier, cycle))
            if mark is not None:
                count = offset - LOAD_OUTPUT[group]
                if mark:
                    symbol = 0
            elif point:
                count = symbol_len + (cp_long if symbol == 0 else cp_normal)
                symbol = 0 if symbol + 1 >= period else symbol + 1
            else:
                count -= 1
        points += point
        flags += flag

        applies = point and pending is not None
        if flag and not point:
            misses.append(f"output {index} in cycle {cycle} carries the slip flag but is no slip point")
        elif flag and not applies:
            misses.append(f"slip point output {index} in cycle {cycle} is flagged with no slip pending")
        elif applies and not flag:
            misses.append(f"slip point output {index} in cycle {cycle} does not apply the pending slip")
        if applies:
            _, decision, _, since = pending
            statuses[decision] = ("applied" if flag else "not applied", index, cycle, data, index - since, previous)
            pending = None
        previous = data

    if misses:
        more = f" (and {len(misses) - 1} more)" if len(misses) > 1 else ""
        verdict.fail(f"{label}: {misses[0]}{more}")
    if pending is not None:
        statuses[pending[1]] = ("pending",)
    return statuses, points, flags


def analyse_group(records, group, name, verdict):
    outputs = {lane: sorted(records.egress[group, lane].items()) for lane in range(LANES)}
    if not outputs[0]:
        return
    numerology = group_setup(records, group, name, outputs[0][0][0], verdict)
    if numerology is None:
        return
    # A retard that meets an NR round advance of 0 becomes due and leaves at an output that is no slip point, so
    # the stimulus must keep every round's advance at 1
    if group == 1:
        for lane in range(LANES):
            rates = {value for _, value in records.rates[lane]}
            steps = {(valid, value) for _, valid, value in records.steps[lane]}
            if rates - {"000000"} or steps - {("1", "0000")}:
                verdict.fail(f"nr lane {lane} rate deviation {sorted(rates)} or phase steps {sorted(steps)} not 0, "
                             f"so a round advance can differ from 1")
                return

    decisions = records.decisions[group]
    if len(decisions) < 4:
        verdict.fail(f"{len(decisions)} {name} slip decisions, 4 or more expected")
    decided_cycles = [cycle for cycle, _ in decisions]

    statuses = {}
    counts = {}
    for lane in range(LANES):
        loads = strobe_loads(records, group, name, lane, outputs[lane], verdict)
        requests = []                            # pin cycle, decision and direction
        for cycle, bit in sorted(records.stages["PINS", group, lane]):
            decision = bisect.bisect_right(decided_cycles, cycle) - 1
            if decision < 0:
                verdict.fail(f"{name} lane {lane} slip at the pins in cycle {cycle} follows no decision")
                continue
            requests.append((cycle, decision, bit == "1"))
        for carrier in range(CARRIERS):
            carrier_outputs = [(cycle, value) for cycle, value in outputs[lane] if value[0] == carrier]
            walked, points, flags = walk_carrier(group, name, lane, carrier, carrier_outputs, loads, requests,
                                                 numerology, verdict)
            statuses[lane, carrier] = walked
            counts[lane, carrier] = (points, flags, sum(1 for load in loads if load[0] == carrier))
            if not points:
                verdict.fail(f"{name} lane {lane} carrier {carrier}: no slip point seen")

    lanes_agree([[counts[lane, carrier] for carrier in range(CARRIERS)] for lane in range(LANES)], verdict,
                f"{name} count of slip points, flags and loads")
    points, flags, loads = counts[0, 0]
    print(f"{name}: {points} slip points, {loads} strobe loads and {flags} slip flags in each carrier", flush=True)
    if points <= flags:
        verdict.fail(f"{name}: no slip point without a pending slip, so no unflagged slip point was checked")

    bounds = decided_cycles + [10 ** 9]
    for index, (decided, retard) in enumerate(decisions):
        end = bounds[index + 1]
        direction = "retard" if retard else "advance"
        title = f"{name} {direction} slip decided in cycle {decided}"

        # STAGES TO THE PENDING REGISTER
        figures = {"loop output register": ([first_at_or_after(records.loop[group], decided, end)], None)}
        for stage, label, latency in (("PINS", "lane loop_slip pins", PINS_LATENCY),
                                      ("INPUT", "lane input register slip_q", INPUT_LATENCY),
                                      ("REQUEST", "read side slip_request", None)):
            seen = []
            for lane in range(LANES):
                cycles = [cycle for cycle, _ in records.stages[stage, group, lane]]
                seen.append(first_at_or_after(cycles, decided, end))
                directions = {bit for cycle, bit in records.stages[stage, group, lane] if cycle == seen[-1]}
                if seen[-1] is not None and directions != {str(retard)}:
                    verdict.fail(f"{title}: lane {lane} {label} has the wrong direction")
            figures[label] = (seen, latency)
        seen = []
        for lane in range(LANES):
            for carrier in range(CARRIERS):
                cycles = [cycle for cycle, held, bit in records.pending_changes[group, lane, carrier]
                          if held == "1" and bit == str(retard)]
                seen.append(first_at_or_after(cycles, decided, end))
        figures["read position pending"] = (seen, PENDING_LATENCY[group])
        figures = {label: (cycles, (latency, latency) if isinstance(latency, int) else latency)
                   for label, (cycles, latency) in figures.items()}

        for label, (cycles, latency) in figures.items():
            if None in cycles:
                verdict.fail(f"{title}: {label} never held it")
                continue
            offsets = sorted({cycle - decided for cycle in cycles})
            print(f"{title}: {label} " + ", ".join(f"D + {offset}" for offset in offsets), flush=True)
            if latency is not None and (len(offsets) != 1 or not latency[0] <= offsets[0] <= latency[1]):
                span = f"{latency[0]}" if latency[0] == latency[1] else f"{latency[0]} to D + {latency[1]}"
                verdict.fail(f"{title}: {label} in D + {offsets}, not in one cycle of D + {span} in every lane")

        # SLIP POINT
        outcome = []
        for carrier in range(CARRIERS):
            per_lane = [statuses[lane, carrier].get(index, ("not requested",)) for lane in range(LANES)]
            if lanes_agree(per_lane, verdict, f"{title}: carrier {carrier} outcome"):
                outcome.append(per_lane[0])
        if len(outcome) != CARRIERS:
            continue
        kinds = {status[0] for status in outcome}
        if kinds - {"applied", "replaced"}:
            verdict.fail(f"{title}: outcome {sorted(kinds)} in carriers 0 to 3, applied at a slip point expected")
            continue
        applied = [status for status in outcome if status[0] == "applied"]
        if not applied:
            print(f"{title}: replaced before its slip point and never applied", flush=True)
            continue
        print(f"{title}: applied at slip point outputs " + ", ".join(str(status[1]) for status in applied) +
              ", egress " + ", ".join(f"D + {status[2] - decided}" for status in applied) +
              ", after " + ", ".join(str(status[4]) for status in applied) + " outputs pending", flush=True)
        if kinds != {"applied"}:
            print(f"{title}: replaced in carriers " +
                  " ".join(str(carrier) for carrier, status in enumerate(outcome) if status[0] == "replaced"))
        if group == 0:
            for carrier, status in enumerate(outcome):
                if status[0] != "applied" or status[5] is None:
                    continue
                step = (int(status[3], 16) - int(status[5], 16)) % (1 << INDEX_BITS)
                if step != (0 if retard else 2):
                    verdict.fail(f"{title}: carrier {carrier} steps {step} samples at its slip point")


if __name__ == "__main__":
    main()
