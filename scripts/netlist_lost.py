#!/usr/bin/env python3
"""STATUS.LOST_k of ECO 1 on the netlist, through the block's ports, against the interface
specification and the ECO's model"""

import argparse
import importlib.util
import random
import re
import time
from pathlib import Path

import netlist_sim as sim

BENCH = sim.ROOT / "eco" / "eco1" / "netlist_lost.sv"
TRACKERS = 3
SEED = 1203

# Operations of the plan, numbered as in the bench
END, WRITE, READ, SAMPLE, OVERRUN, CORE_RESET, APB_RESET, TAP_RESET = range(8)
PLAN_WORDS = 4096

# Disabled trackers keep pf and their level at 0, so AMP_MIN = 0 and LOCK_CNT = 1 lock them at
# the next sample. LOCK_THR at its top keeps the enabled trackers' pf out of the way, and MU_A = 4
# gives them a level of several hundred or more from their first frame (427 at the least in this
# plan), well clear of AMP_MIN = 1.
THRESHOLD_OPEN = 0x1FFFF
STEP = 4 | 12 << 8
FREQUENCIES = (0x0A3D71, 0x2E147B, 0x4CCCCD)

LOST_BITS = 0x7000
OVERRUN_BIT = 0x100

# Rules, in the order of the summary
RESET = "rst_n clears LOST"
SET = "a fall of LOCK_k sets LOST_k"
NO_FALL = "no fall, no LOST"
RISE = "a rise leaves LOST"
WRITE_ZERO = "a write with bit 12+k at 0 leaves LOST_k"
WRITE_ONE = "a write of 1 clears LOST_k alone"
APB_ONLY = "preset_n leaves LOST"
TAP_ONLY = "trst_n leaves LOST"
OTHER_LANES = "other lanes unchanged"
RULES = (RESET, SET, NO_FALL, RISE, WRITE_ZERO, WRITE_ONE, APB_ONLY, TAP_ONLY, OTHER_LANES)


def load_model(folder):
    path = sim.need(Path(folder) / "acr_model.py")
    spec = importlib.util.spec_from_file_location("acr_model_eco1", path)
    model = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(model)
    if not hasattr(model.Lane(), "lost"):
        raise sim.CheckError(f"{path} has no LOST_k: the patched model of make eco1-src is needed")
    return model


def status_word(lock, lost, overrun):
    return lock | overrun << 8 | lost << 12


class Plan:
    """Bench operations, with each STATUS read expected twice: by the rules of the specification,
    kept here step by step, and by the ECO's model run on the same writes and samples. The two
    must agree before the netlist is run."""

    def __init__(self, model, lanes):
        self.model = model
        self.lanes = lanes
        self.random = random.Random(SEED)
        self.words = []
        self.reads = []
        self.restart()

    def restart(self):
        self.registers = [self.model.LaneRegisters(self.model.Lane()) for _ in range(self.lanes)]
        self.lock = [0] * self.lanes
        self.lost = [0] * self.lanes
        self.overrun = [0] * self.lanes

    def add(self, operation, address=0, data=0, lanes=0):
        self.words.append(operation << 60 | lanes << 56 | address << 32 | data & 0xFFFFFFFF)

    # Stimulus
    def write(self, lane, offset, data):
        self.add(WRITE, self.model.lane_base(lane) + offset, data)
        if self.registers[lane].write(offset, data):
            raise sim.CheckError(f"plan writes unmapped offset {offset:02x}")

    def sample_value(self):
        i, q = (self.random.randrange(-32768, 32768) for _ in range(2))
        return (i, q), (i & 0xFFFF) << 16 | q & 0xFFFF

    def sample(self, lanes):
        value, data = self.sample_value()
        self.add(SAMPLE, data=data, lanes=sum(1 << lane for lane in lanes))
        for lane in lanes:
            self.registers[lane].lane.step(value)

    # A sample, then a second valid five cycles later that the lane drops
    def refused_sample(self, lane):
        value, data = self.sample_value()
        self.add(OVERRUN, data=data, lanes=1 << lane)
        self.registers[lane].lane.step(value)
        self.registers[lane].lane.overrun = 1

    def core_reset(self):
        self.add(CORE_RESET)
        self.restart()

    def apb_reset(self):
        self.add(APB_RESET)

    def tap_reset(self):
        self.add(TAP_RESET)

    # Reads: the lane named first, then every other lane against its last state
    def expect(self, lane, lock, lost, rule, what, overrun=None):
        self.lock[lane] = lock
        self.lost[lane] = lost
        if overrun is not None:
            self.overrun[lane] = overrun
        self.read(lane, rule, what)
        for other in range(self.lanes):
            if other != lane:
                self.read(other, OTHER_LANES, f"{what} on lane {lane}")

    def expect_all(self, rule, what):
        for lane in range(self.lanes):
            self.read(lane, rule, what)

    def read(self, lane, rule, what):
        by_rules = status_word(self.lock[lane], self.lost[lane], self.overrun[lane])
        by_model, error = self.registers[lane].read(self.model.STATUS)
        if error or by_model != by_rules:
            raise sim.CheckError(f"plan: lane {lane} STATUS {what}: the model gives {by_model:08x}, "
                                 f"the specification's rules {by_rules:08x}")
        self.add(READ, self.model.lane_base(lane) + self.model.STATUS)
        self.reads.append(dict(lane=lane, rule=rule, what=what, expected=by_model))

    def finish(self, path):
        self.add(END)
        if len(self.words) > PLAN_WORDS:
            raise sim.CheckError(f"plan of {len(self.words)} words, the bench holds {PLAN_WORDS}")
        path.write_text("".join(f"{word:016x}\n" for word in self.words))


def bit(k):
    return 1 << k


def lost_bit(k):
    return 1 << (12 + k)


def lock_all(plan, lanes):
    m = plan.model
    for lane in lanes:
        plan.write(lane, m.LOCK_AMP, 0)
        plan.write(lane, m.LOCK_CNT, 1)
        plan.write(lane, m.LOCK_THR, THRESHOLD_OPEN)
        plan.write(lane, m.STEP, STEP)
        for k in range(TRACKERS):
            plan.write(lane, m.FREQ[k], FREQUENCIES[k])
    plan.sample(lanes)


# Every tracker of the lane falls at once, then the writes of STATUS with and without the LOST
# bits, and OVERRUN beside them
def all_trackers(plan, lane):
    m = plan.model
    plan.write(lane, m.LOCK_CNT, 0)
    plan.expect(lane, 0, 7, SET, "after LOCK_CNT 0")
    plan.write(lane, m.LOCK_CNT, 1)
    plan.expect(lane, 7, 7, RISE, "after LOCK_CNT 1 again")

    plan.refused_sample(lane)
    plan.expect(lane, 7, 7, RISE, "after a refused sample", overrun=1)
    plan.write(lane, m.STATUS, OVERRUN_BIT)
    plan.expect(lane, 7, 7, WRITE_ZERO, "after a write of OVERRUN alone", overrun=0)
    plan.refused_sample(lane)
    plan.write(lane, m.STATUS, 0xFFFFFFFF & ~LOST_BITS)
    plan.expect(lane, 7, 7, WRITE_ZERO, "after a write of every bit but LOST", overrun=0)

    plan.refused_sample(lane)
    plan.expect(lane, 7, 7, RISE, "after a second refused sample", overrun=1)
    lost = 7
    for step in range(TRACKERS):
        k = (lane + step) % TRACKERS
        plan.write(lane, m.STATUS, lost_bit(k))
        lost &= ~bit(k)
        plan.expect(lane, 7, lost, WRITE_ONE, f"after a write of 1 to LOST_{k}")
    plan.write(lane, m.STATUS, OVERRUN_BIT)
    plan.expect(lane, 7, 0, WRITE_ZERO, "after OVERRUN cleared", overrun=0)


# Tracker k falls alone at the frame after LOCK_AMP 1, as the only disabled one. Tracker j falls
# next when its TRK_EN is cleared, in the frame in which k locks again, and once more alone when
# LOCK_CNT 2 passes its count of 1, since k has counted 2 by then and the third tracker more.
def one_tracker(plan, lane, k):
    m = plan.model
    j = (k + 1) % TRACKERS
    third = (k + 2) % TRACKERS
    plan.write(lane, m.CTRL, bit(j) | bit(third))
    plan.sample([lane])
    plan.expect(lane, 7, 0, NO_FALL, f"with trackers {j} and {third} enabled")
    plan.write(lane, m.LOCK_AMP, 1)
    plan.expect(lane, 7, 0, NO_FALL, "after LOCK_AMP 1, before the next frame")
    plan.sample([lane])
    plan.expect(lane, bit(j) | bit(third), bit(k), SET, f"at the frame after LOCK_AMP 1 with tracker {k} disabled")
    plan.write(lane, m.STATUS, LOST_BITS & ~lost_bit(k))
    plan.expect(lane, bit(j) | bit(third), bit(k), WRITE_ZERO, f"after a write of 1 to the LOST bits but LOST_{k}")

    plan.write(lane, m.CTRL, bit(k) | bit(third))
    plan.sample([lane])
    plan.expect(lane, bit(k) | bit(third), bit(k) | bit(j), SET, f"at the frame after TRK_EN_{j} cleared")
    plan.write(lane, m.STATUS, lost_bit(k))
    plan.expect(lane, bit(k) | bit(third), bit(j), WRITE_ONE, f"after a write of 1 to LOST_{k}")
    plan.write(lane, m.LOCK_AMP, 0)
    plan.write(lane, m.CTRL, 0)
    plan.sample([lane])
    plan.expect(lane, 7, bit(j), RISE, f"after tracker {j} locked again")
    plan.write(lane, m.STATUS, lost_bit(j))
    plan.expect(lane, 7, 0, WRITE_ONE, f"after a write of 1 to LOST_{j}")

    plan.write(lane, m.LOCK_CNT, 2)
    plan.expect(lane, bit(k) | bit(third), bit(j), SET, f"after LOCK_CNT 2, above tracker {j}'s count")
    plan.write(lane, m.LOCK_CNT, 1)
    plan.expect(lane, 7, bit(j), RISE, "after LOCK_CNT 1 again")
    plan.write(lane, m.STATUS, LOST_BITS)
    plan.expect(lane, 7, 0, WRITE_ONE, "after a write of 1 to every LOST bit")


# A different LOST pattern on each lane through preset_n, trst_n and then rst_n, and the flags
# set once more after the reset
def resets(plan):
    m = plan.model
    lanes = range(plan.lanes)
    for lane in lanes:
        plan.write(lane, m.LOCK_CNT, 0)
        plan.write(lane, m.LOCK_CNT, 1)
        plan.write(lane, m.STATUS, lost_bit(lane % TRACKERS))
        plan.lock[lane] = 7
        plan.lost[lane] = 7 & ~bit(lane % TRACKERS)
    plan.expect_all(RISE, "with LOST set but LOST of the lane's number")
    plan.apb_reset()
    plan.expect_all(APB_ONLY, "after preset_n alone")
    plan.tap_reset()
    plan.expect_all(TAP_ONLY, "after trst_n alone")
    plan.core_reset()
    plan.expect_all(RESET, "after rst_n")

    lock_all(plan, lanes)
    for lane in lanes:
        plan.lock[lane] = 7
    plan.expect_all(NO_FALL, "locked again after rst_n")
    for lane in lanes:
        plan.write(lane, m.LOCK_CNT, 0)
        plan.expect(lane, 0, 7, SET, "after LOCK_CNT 0 after rst_n")


def build_plan(model, lanes):
    plan = Plan(model, lanes)
    plan.expect_all(RESET, "after power-on")
    lock_all(plan, range(lanes))
    for lane in range(lanes):
        plan.lock[lane] = 7
    plan.expect_all(NO_FALL, "with AMP_MIN 0 and LOCK_CNT 1 after a sample")
    for lane in range(lanes):
        all_trackers(plan, lane)
        for k in range(TRACKERS):
            one_tracker(plan, lane, k)
    resets(plan)
    return plan


def bench_reads(lines, count):
    reads = []
    for line in lines:
        if line.startswith("READ "):
            match = re.fullmatch(r"READ (\d+) ([0-9a-f]{3}) ([01xzXZ]{32}) ([01xzXZ])", line.strip())
            if match is None or int(match[1]) != len(reads):
                raise sim.CheckError(f"unexpected bench line: {line}")
            reads.append(dict(address=match[2], bits=match[3].lower(), slverr=match[4].lower()))
    if len(reads) != count:
        raise sim.CheckError(f"bench made {len(reads)} reads, the plan {count}")
    return reads


def wrong_bits(bits, expected):
    """Mask of the bits read as X, Z or the wrong value"""
    mask = 0
    for position, char in enumerate(reversed(bits)):
        if char not in "01" or int(char) != expected >> position & 1:
            mask |= 1 << position
    return mask


def field(bits, high, low):
    return bits[31 - high:32 - low]


def describe(bits, expected):
    """The fields that differ, LOST bit by bit"""
    wanted = f"{expected:032b}"
    parts = []
    for k in range(TRACKERS):
        position = 12 + k
        read, expected_bit = field(bits, position, position), field(wanted, position, position)
        if read != expected_bit:
            parts.append(f"LOST_{k} reads {read}, expected {expected_bit}")
    for name, high, low in (("LOCK", 2, 0), ("STOPPED", 4, 4), ("OVERRUN", 8, 8)):
        if field(bits, high, low) != field(wanted, high, low):
            parts.append(f"{name} reads {field(bits, high, low)}, expected {field(wanted, high, low)}")
    if wrong_bits(bits, expected) & ~0x7117:
        parts.append("bits outside STATUS wrong")
    return ", ".join(parts)


def judge(plan, reads):
    """Failures per rule and per lane and tracker, and a line for each wrong read"""
    failed = {rule: 0 for rule in RULES}
    counted = {rule: 0 for rule in RULES}
    tracker_failed = {}
    lines = []
    for index, (entry, read) in enumerate(zip(plan.reads, reads)):
        lane, expected = entry["lane"], entry["expected"]
        counted[entry["rule"]] += 1
        address = plan.model.lane_base(lane) + plan.model.STATUS
        wrong = wrong_bits(read["bits"], expected)
        if read["slverr"] == "0" and read["address"] == f"{address:03x}" and not wrong:
            continue
        failed[entry["rule"]] += 1
        for k in range(TRACKERS):
            if wrong >> (12 + k) & 1:
                tracker_failed[lane, k] = tracker_failed.get((lane, k), 0) + 1
        problem = f"PSLVERR {read['slverr']}" if read["slverr"] != "0" else describe(read["bits"], expected)
        shown = f"{int(read['bits'], 2):08x}" if not re.search(r"[xz]", read["bits"]) else read["bits"]
        lines.append(f"FAIL  lane {lane} read {index} {entry['what']}: STATUS {shown}, "
                     f"expected {expected:08x}, {problem}")
    return failed, counted, tracker_failed, lines


def coverage(plan):
    """Sets and clears of each LOST_k that a read of its own lane shows"""
    previous = {}
    sets, clears = {}, {}
    for entry in plan.reads:
        lane = entry["lane"]
        lost = entry["expected"] >> 12 & 7
        before = previous.get(lane, 0)
        for k in range(TRACKERS):
            if not before >> k & 1 and lost >> k & 1:
                sets[lane, k] = sets.get((lane, k), 0) + 1
            if before >> k & 1 and not lost >> k & 1:
                clears[lane, k] = clears.get((lane, k), 0) + 1
        previous[lane] = lost
    return sets, clears


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--netlist", help="Verilog netlist")
    parser.add_argument("--work", required=True, help="folder for the run")
    parser.add_argument("--model", required=True, help="folder of the ECO's patched model (make eco1-src)")
    parser.add_argument("--lanes", type=int, default=3)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    plan = build_plan(load_model(args.model), args.lanes)
    plan_file = work / "plan.hex"
    plan.finish(plan_file)
    print(f"      plan: {len(plan.words)} operations, {len(plan.reads)} STATUS reads, expected by the "
          f"specification's rules and the model alike")

    netlist = sim.netlist_from(args, work)
    binary = sim.compile_bench(work, "lost", "netlist_lost",
                               [BENCH, netlist, *sim.cell_models(work), sim.SRAM_TOP, sim.SRAM_CORE],
                               parameters=dict(LANES=args.lanes))
    start = time.monotonic()
    lines = sim.simulate(work, "lost", binary, [f"+plan={plan_file.resolve()}"])
    seconds = time.monotonic() - start
    errors = [line for line in lines if line.startswith("ERROR ")]
    counts = [line for line in lines if line.startswith("ERRORS ")]
    if len(counts) != 1 or int(counts[0].split()[1]) != len(errors):
        raise sim.CheckError("bench error count missing or inconsistent")
    reads = bench_reads(lines, len(plan.reads))

    failed, counted, tracker_failed, failures = judge(plan, reads)
    for line in errors:
        print(f"FAIL  bench: {line}")
    for line in failures[:20]:
        print(line)
    if len(failures) > 20:
        print(f"FAIL  {len(failures) - 20} more reads wrong, see {work / 'lost.log'}")

    for rule in RULES:
        if failed[rule]:
            print(f"FAIL  {rule}: {failed[rule]} of {counted[rule]} reads wrong")
        else:
            print(f"ok    {rule}: {counted[rule]} reads")
    sets, clears = coverage(plan)
    for lane in range(args.lanes):
        for k in range(TRACKERS):
            what = (f"lane {lane} LOST_{k}: set {sets.get((lane, k), 0)} times and cleared "
                    f"{clears.get((lane, k), 0)} times in the plan")
            if tracker_failed.get((lane, k)):
                print(f"FAIL  {what}, {tracker_failed[lane, k]} reads of it wrong")
            else:
                print(f"ok    {what}")
    if tracker_failed:
        print("LOST bits read wrong: " + ", ".join(f"lane {lane} tracker {k}" for lane, k in sorted(tracker_failed)))

    wrong = len(failures)
    print(f"lost netlist: {len(reads) - wrong} of {len(reads)} STATUS reads as expected on {args.lanes} lanes "
          f"and {TRACKERS} trackers, {wrong} wrong, {len(errors)} bench errors, {seconds:.0f} s of simulation")
    sim.write_figure(work, "eco1_lost_netlist", dict(reads=len(reads), wrong=wrong, bench_errors=len(errors),
                                                     lanes=args.lanes, trackers=TRACKERS,
                                                     simulation_seconds=round(seconds)))
    return wrong == 0 and not errors


if __name__ == "__main__":
    sim.main_guard(main)
