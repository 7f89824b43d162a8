#!/usr/bin/env python3
# ==============================================================================
# signoff_agreement.py
# Clock arrivals and worst slack of the flow's reports against the sign-off's
# ==============================================================================
"""Compare the mean clock arrivals and the worst slack of one database.

Three sources are read: the flow's own final reports (the routing stage's
extraction), the reports on the hand-off extraction, and the sign-off's
report.json of the same layout. Each is given as a pair of reports, the
functional timing report (Setup at / Hold at lines) and its clock report
(mean arrival by clock and corner, to 1 ps) or, for the hand-off extraction,
the listing of the same means to 0.01 ps.

The mean clk and axi_clk arrivals of the hand-off extraction must lie within
--tolerance (ns, 2 ps unless given) of the sign-off's figure at every corner,
or the check exits 1. The two means average slightly different register sets
(the flow's clock report leaves out the SRAMs, clock gates and port 1 enable
registers), which on equal parasitics puts them up to 1 ps apart. The flow's
figures and the worst slacks are printed beside them for the record.

For a part whose flow times its routed layout on the sign-off's parasitics,
--flow-slack-tolerance and --flow-clock-tolerance (ns) judge the flow too: its
setup and hold at the slow and fast corners, with --flow-setup naming its
report of setup at every corner, and its mean clk arrival at every corner,
against the sign-off's. A missing figure or an unparsed report exits 2.
"""

import argparse
import json
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CLOCKS = ["clk", "axi_clk"]


def read_timing_lines(path):
    slack = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(Setup|Hold) at\s+(\S+)\s+worst\s+(-?[0-9.]+) ns", line)
            if match:
                slack[(match.group(1).lower(), match.group(2))] = float(match.group(3))
    return slack


def read_timing(path):
    slack = read_timing_lines(path)
    if ("setup", CORNERS[0]) not in slack or any(("hold", corner) not in slack for corner in CORNERS):
        raise ValueError(f"{path}: no setup or hold line of every corner")
    return slack


def read_clocks(path):
    """Means of a clock report (1 ps) or of its listing of means (0.01 ps)."""
    means = {}
    with open(path) as report:
        header = report.readline()
        if header.startswith("# Mean rising-edge arrival"):
            width, column = 3, 2
        elif header.startswith("Rising-edge latency"):
            width, column = 9, 3
            report.readline()
        else:
            raise ValueError(f"{path}: neither a clock report nor a listing of means")
        for line in report:
            fields = line.split()
            if not fields:
                break
            if len(fields) != width:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            means[(fields[0], fields[1])] = float(fields[column])
    for clock in CLOCKS:
        for corner in CORNERS:
            if (clock, corner) not in means:
                raise ValueError(f"{path}: no mean arrival of {clock} at {corner}")
    return means


def read_signoff(path, every_setup=False):
    with open(path) as stream:
        figures = json.load(stream)["figures"]
    means, slack = {}, {}
    for clock in CLOCKS:
        for corner in CORNERS:
            means[(clock, corner)] = float(figures[f"clock_arrival_{clock}_func_{corner}_ns"])
    for corner in CORNERS if every_setup else CORNERS[:1]:
        slack[("setup", corner)] = float(figures[f"setup_slack_func_{corner}_ns"])
    for corner in CORNERS:
        slack[("hold", corner)] = float(figures[f"hold_slack_func_{corner}_ns"])
    return means, slack


def read_setup(path):
    slack = read_timing_lines(path)
    for corner in CORNERS:
        if ("setup", corner) not in slack:
            raise ValueError(f"{path}: no setup line of {corner}")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flow", nargs=2, metavar=("TIMING", "CLOCKS"), required=True)
    parser.add_argument("--handoff", nargs=2, metavar=("TIMING", "MEANS"), required=True)
    parser.add_argument("--signoff", metavar="REPORT_JSON", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--tolerance", type=float, default=0.002)
    parser.add_argument("--flow-setup", metavar="SETUP_REPORT")
    parser.add_argument("--flow-slack-tolerance", type=float)
    parser.add_argument("--flow-clock-tolerance", type=float)
    args = parser.parse_args()
    judge_flow = args.flow_slack_tolerance is not None or args.flow_clock_tolerance is not None
    if judge_flow and (args.flow_setup is None or args.flow_slack_tolerance is None
                       or args.flow_clock_tolerance is None):
        print("signoff_agreement: FAIL, judging the flow needs --flow-setup and both flow tolerances")
        return 2
    try:
        flow_slack, flow_means = read_timing(args.flow[0]), read_clocks(args.flow[1])
        hand_slack, hand_means = read_timing(args.handoff[0]), read_clocks(args.handoff[1])
        sign_means, sign_slack = read_signoff(args.signoff, every_setup=judge_flow)
        if judge_flow:
            flow_slack.update(read_setup(args.flow_setup))
    except (OSError, ValueError, KeyError) as error:
        print(f"signoff_agreement: FAIL, {error}")
        return 2

    label = f"{args.label} " if args.label else ""
    print(f"{label}mean rising-edge clock arrival (ns): flow's extraction, hand-off extraction, sign-off")
    print(f"{'clock':8s} {'corner':14s} {'flow':>8s} {'hand-off':>8s} {'sign-off':>8s} {'flow-so':>8s} {'hand-so':>8s}")
    failed = 0
    for clock in CLOCKS:
        for corner in CORNERS:
            flow, hand, sign = flow_means[(clock, corner)], hand_means[(clock, corner)], sign_means[(clock, corner)]
            bad = abs(hand - sign) > args.tolerance + 1e-9
            failed += bad
            print(f"{clock:8s} {corner:14s} {flow:8.3f} {hand:8.4f} {sign:8.4f} {flow - sign:+8.4f} {hand - sign:+8.4f}"
                  f"{'  FAIL' if bad else ''}")
    flow_failed = 0
    if judge_flow:
        for corner in CORNERS:
            bad = abs(flow_means[("clk", corner)] - sign_means[("clk", corner)]) > args.flow_clock_tolerance + 1e-9
            flow_failed += bad
            if bad:
                print(f"clk      {corner:14s} flow mean {flow_means[('clk', corner)]:.3f} ns against "
                      f"{sign_means[('clk', corner)]:.4f} ns  FAIL")
    print()
    print(f"{label}worst slack of the functional mode (ns), "
          f"{'flow judged at ' + CORNERS[0] + ' and ' + CORNERS[2] if judge_flow else 'not judged'}")
    print(f"{'check':8s} {'corner':14s} {'flow':>8s} {'hand-off':>8s} {'sign-off':>8s} {'flow-so':>8s} {'hand-so':>8s}")
    for key in sorted(sign_slack, key=lambda k: (k[0] != "setup", CORNERS.index(k[1]))):
        flow, hand, sign = flow_slack[key], hand_slack.get(key), sign_slack[key]
        bad = judge_flow and key[1] != CORNERS[1] and abs(flow - sign) > args.flow_slack_tolerance + 1e-9
        flow_failed += bad
        hand_text = f"{hand:8.3f}" if hand is not None else f"{'-':>8s}"
        hand_diff = f"{hand - sign:+8.4f}" if hand is not None else f"{'-':>8s}"
        print(f"{key[0]:8s} {key[1]:14s} {flow:8.3f} {hand_text} {sign:8.4f} {flow - sign:+8.4f} {hand_diff}"
              f"{'  FAIL' if bad else ''}")
    print()
    if failed or flow_failed:
        if failed:
            print(f"signoff_agreement: FAIL, {failed} mean arrivals of the hand-off extraction differ from the "
                  f"sign-off's by more than {args.tolerance * 1000:g} ps")
        if flow_failed:
            print(f"signoff_agreement: FAIL, {flow_failed} of the flow's figures differ from the sign-off's by more "
                  f"than {args.flow_slack_tolerance * 1000:g} ps (slack) or {args.flow_clock_tolerance * 1000:g} ps "
                  "(mean clk)")
        return 1
    print(f"signoff_agreement: PASS, every mean arrival of the hand-off extraction within {args.tolerance * 1000:g} ps "
          "of the sign-off's" + (f", and the flow's slack within {args.flow_slack_tolerance * 1000:g} ps and mean "
                                 f"clk within {args.flow_clock_tolerance * 1000:g} ps" if judge_flow else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
