#!/usr/bin/env python3
"""Self-check of the lane model: arithmetic spot values, convergence and interference rejection."""

import argparse
import sys

import numpy as np

import acr_model as model
import gen_cases

SETTLED = 1500
MIN_REJECTION_DB = 15.0
MIN_COMB_GAIN_DB = 6.0
MAX_DRIFT_DB = 3.0
WRONG_DELAY = 2000


def power_db(v):
    return 10 * np.log10(np.mean(np.abs(v) ** 2) / 32768.0 ** 2)


def spot_checks():
    expected = [
        (model.rnd15(16384), 1),
        (model.rnd15(-16384), 0),
        (model.rnd15(-16385), -1),
        (model.hi16(-1), -1),
        (model.hi16(-257), -2),
        (model.scale(-3, -1), -2),
        (model.sine(0), 101),
        (model.sine(1 << 22), 32767),
        (model.sine(1 << 23), -101),
        (model.sine(3 << 22), -32767),
        (model.product((32767, 0), (32767, 0)), (32766, 0)),
        (model.product((-32768, 0), (-32768, 0)), (32767, 0)),
        (model.sign_step((0, -5), (100, 200)), (-100, -300)),
    ]
    return [i for i, (got, want) in enumerate(expected) if got != want]


def simulate(case, lane, delay):
    samples, wanted, _ = gen_cases.case_input(case, lane)
    lane_model = model.Lane()
    registers = model.LaneRegisters(lane_model)
    for offset, data in gen_cases.register_writes(lane, delay):
        registers.write(offset, data)

    n = len(samples)
    run = dict(received=samples[:, 0] + 1j * samples[:, 1], wanted=wanted,
               error=np.zeros(n, complex), cancelled=np.zeros(n, complex), locked_from=0, any_lock=False)
    for i, x in enumerate(samples):
        e = lane_model.step((int(x[0]), int(x[1])))
        r = lane_model.line_delay1[(lane_model.pointer - 1) % model.LINE_WORDS]
        run["error"][i] = complex(*e)
        run["cancelled"][i] = complex(*r)
        locks = [lane_model.locked(k) for k in range(model.TRACKERS)]
        run["any_lock"] = run["any_lock"] or any(locks)
        if not all(locks):
            run["locked_from"] = i + 1
    return run


def figures(run):
    # interference is whatever differs from the wanted signal, measured after SETTLED
    n = len(run["wanted"])
    window = slice(SETTLED, n)
    early = slice(SETTLED, SETTLED + 500)
    late = slice(n - 500, n)

    def interference(name, part):
        return power_db(run[name][part] - run["wanted"][part])

    before = interference("received", window)
    carriers = interference("cancelled", window)
    after = interference("error", window)
    return dict(before=before, carriers=carriers, after=after, rejection=before - after,
                comb_gain=carriers - after, drift=interference("error", late) - interference("error", early))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--wrong-delay", action="store_true",
                        help="program D = %d on every lane, which must fail the check" % WRONG_DELAY)
    parser.add_argument("--lanes", type=int, default=gen_cases.LANES, help="lanes checked, at most %d" % gen_cases.LANES)
    args = parser.parse_args()
    if not 1 <= args.lanes <= gen_cases.LANES:
        parser.error("the stimulus has %d lanes" % gen_cases.LANES)
    failures = []

    # arithmetic
    wrong = spot_checks()
    if wrong:
        failures.append("arithmetic spot values %s" % wrong)

    # nominal traffic
    case = gen_cases.CASES["nominal"]
    print("interference power of x, r and e in dBFS over samples %d to %d" % (SETTLED, case["samples"]))
    print("lane   D      x       r       e       rejection  comb gain  locked from")
    print("       (qs)   (dBFS)  (dBFS)  (dBFS)  (dB)       (dB)       (sample)")
    for lane in range(args.lanes):
        delay = WRONG_DELAY if args.wrong_delay else case["delays"][lane]
        run = simulate(case, lane, delay)
        result = figures(run)
        print("%-6d %-6d %-7.1f %-7.1f %-7.1f %-10.1f %-10.1f %d"
              % (lane, delay, result["before"], result["carriers"], result["after"], result["rejection"], result["comb_gain"],
                 run["locked_from"]))
        if run["locked_from"] > SETTLED:
            failures.append("lane %d: trackers not all locked from sample %d on" % (lane, SETTLED))
        if result["rejection"] < MIN_REJECTION_DB:
            failures.append("lane %d: rejection %.1f dB below %.1f dB" % (lane, result["rejection"], MIN_REJECTION_DB))
        if result["comb_gain"] < MIN_COMB_GAIN_DB:
            failures.append("lane %d: comb gain %.1f dB below %.1f dB" % (lane, result["comb_gain"], MIN_COMB_GAIN_DB))
        if abs(result["drift"]) > MAX_DRIFT_DB:
            failures.append("lane %d: error power moved %.1f dB after sample %d" % (lane, result["drift"], SETTLED))

    # no analog channel, lane 3 silent
    case = gen_cases.CASES["nocarrier"]
    for lane in range(args.lanes):
        if simulate(case, lane, case["delays"][lane])["any_lock"]:
            failures.append("lane %d: a tracker locked without a carrier" % lane)

    for line in failures:
        print("FAIL " + line)
    if failures:
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
