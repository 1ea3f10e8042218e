#!/usr/bin/env python3
"""Run each layout check on good inputs, which must pass, and on faulty ones, which must fail
with the check's own message."""
import argparse
import os
import re
import subprocess
import sys

INPUTS = "tests/checks/inputs"


def cases(args):
    def given(name):
        return os.path.join(INPUTS, name)

    limits = ["--core-skew", args.core_skew, "--insertion", args.insertion, "--west-spread", args.west_spread,
              "--lane-spread", args.lane_spread, "--forwarded-spread", args.forwarded_spread]
    good = [given("clocks_slow.json"), given("clocks_fast.json")]

    def clocks(reports):
        return ["scripts/check_clocks.py", "--report", *reports, *limits]

    def lanes(reports, name):
        return ["scripts/lane_skew.py", "--report", *reports, "--window", args.window,
                "--csv", os.path.join(args.out, f"{name}.csv"), "--rst", os.path.join(args.out, f"{name}.rst")]

    slew_good = {(corner, mode): given(f"slew_{corner}_{mode}.json")
                 for mode in ("func", "shift") for corner in ("slow", "typical", "fast")}

    def slew(func="slew_func.sdc", shift="slew_shift.sdc", faults=None, reports=None):
        chosen = {**slew_good, **{key: given(f"{name}.json") for key, name in (faults or {}).items()}}
        return ["scripts/check_clock_slew.py", "--sdc", f"func={given(func)}", f"shift={given(shift)}",
                "--corners", "slow", "typical", "fast",
                "--report", *(reports if reports is not None else chosen.values())]

    def slvt(def_file):
        return ["scripts/check_slvt.py", "--def", def_file, "--max-share", args.max_share]

    def floorplan(def_file):
        return ["scripts/check_floorplan.py", "--def", def_file, "--floorplan", args.floorplan_def,
                "--config", args.config, "--chains", args.chains]

    def slow(name):
        return [given(f"{name}.json"), given("clocks_fast.json")]

    def judge(bench, log, status, *options):
        return ["tests/checks/judge_sim.py", bench, "--log", given(log), "--status", status, *options]

    def figure(name):
        return rf"^slow\s+{name}\s.*FAIL$"

    def faulty(name):
        return os.path.join(args.out, name)

    def flow(checks="checks.rpt", setup="check_setup.txt", log="final.log", drc="drc.rpt", pending="pending",
             timing=None):
        timing = timing or {}
        reports = [given(f"flow/{timing.get((mode, corner), f'timing_{mode}_{corner}.json')}")
                   for mode in ("func", "shift") for corner in ("slow", "fast")]
        return ["scripts/check_flow.py", "--checks", given(f"flow/{checks}"), "--check-setup", given(f"flow/{setup}"),
                "--logs", given(f"flow/{log}"), "--drc", given(f"flow/{drc}"), "--pending", given(f"flow/{pending}"),
                "--macros", 32, "--timing", *reports]

    return [
        ("clocks", "good reports", clocks(good), True, r"^check_clocks: all 14 figures within their limits$"),
        ("clocks", "one core_clk register 100 ps late", clocks(slow("clocks_core_flop")), False,
         figure("core_clk skew")),
        ("clocks", "every core_clk register 150 ps late", clocks(slow("clocks_core_tree")), False,
         figure("core_clk insertion")),
        ("clocks", "one memory port register 50 ps late", clocks(slow("clocks_west_flop")), False,
         figure("west port registers from their mean")),
        ("clocks", "one fch_clk register 60 ps late", clocks(slow("clocks_lane_flop")), False,
         figure("fch_clk lane register spread")),
        ("clocks", "fch_fwd5 160 ps early", clocks(slow("clocks_forwarded")), False,
         figure("forwarded clock spread")),
        ("clocks", "no lane_outputs section", clocks(slow("clocks_no_lanes")), False, r"has no lane_outputs section"),
        ("clocks", "a NaN arrival", clocks(slow("clocks_nan")), False, r"clocks_nan.json: NaN is not a number"),
        ("clocks", "ideal clocks", clocks(slow("clocks_ideal")), False, r"has no clock latency"),
        ("clocks", "the slow report twice", clocks([good[0], good[0]]), False, r"the slow corner is given twice"),
        ("clocks", "the slow report alone", clocks(good[:1]), False, r"no report of the fast corner"),

        ("lanes", "good reports", lanes(good, "good"), True, r"every pin within \+-\S+ ps of its forwarded clock"),
        ("lanes", "fch_dq[37] 60 ps late", lanes(slow("lanes_late"), "late"), False,
         r"^lane_skew: 1 pin and corner pairs lie outside"),
        ("lanes", "fch_ctl[9] 60 ps early", lanes(slow("lanes_early"), "early"), False,
         r"^lane_skew: 1 pin and corner pairs lie outside"),
        ("lanes", "a pin on another lane's clock", lanes(slow("lanes_wrong_clock"), "wrong_clock"), False,
         r"fch_dq\[16\] is timed against fch_fwd0, not its lane's clock fch_fwd1"),
        ("lanes", "a pin listed twice", lanes(slow("lanes_twice"), "twice"), False, r"lists fch_dq\[17\] twice"),
        ("lanes", "a NaN skew", lanes(slow("lanes_nan"), "nan"), False, r"lanes_nan.json: NaN is not a number"),
        ("lanes", "the fast report alone", lanes(good[1:], "fast_alone"), False, r"no report of the slow corner"),

        ("slew", "good samples", slew(), True,
         r"^check_clock_slew: every clock pin within its clock-path limit, \d+ pins judged$"),
        ("slew", "limit in a sourced file", slew(shift="slew_sourced.sdc"), True,
         r"^check_clock_slew: every clock pin within its clock-path limit"),
        ("slew", "one fch_clk pin over the limit", slew(faults={("slow", "func"): "slew_pin"}), False,
         r"^check_clock_slew: 1 pin slews over their clock-path limit"),
        ("slew", "the typical corner missing", slew(reports=[path for (corner, _), path in slew_good.items()
                                                             if corner != "typical"]), False,
         r"no report of typical func, typical shift$"),
        ("slew", "a log line amid the rows", slew(faults={("slow", "func"): "slew_unparsed"}), False,
         r"cannot read \S*slew_unparsed.json: Expecting .*line \d+"),
        ("slew", "ideal clocks", slew(faults={("slow", "func"): "slew_ideal"}), False, r"has no slew, so the clocks"),
        ("slew", "no mgmt_clk pin", slew(faults={("slow", "func"): "slew_no_mgmt"}), False,
         r"the slow corner in func mode has no pin of mgmt_clk$"),
        ("slew", "a register off the clock pins", slew(faults={("slow", "func"): "slew_lost_register"}), False,
         r"is not among the clock pins$"),
        ("slew", "the slow func report twice", slew(reports=[*slew_good.values(), slew_good[("slow", "func")]]),
         False, r"the slow corner in func mode is given twice"),
        ("slew", "no limit on the forwarded clocks", slew(func="slew_no_forwarded.sdc"), False,
         r"sets no clock-path slew limit on fch_fwd0$"),
        ("slew", "no clock-path limit", slew(shift="slew_no_limit.sdc"), False,
         r"sets no set_max_transition -clock_path, so the shift mode"),
        ("slew", "limit held in a variable", slew(func="slew_variable.sdc"), False, r"no value in: set_max_transition"),

        ("slvt", "good sample", slvt(given("slvt.def")), True, r"^check_slvt: \d+ SLVT of \d+ cells"),
        ("slvt", "too many SLVT cells", slvt(given("slvt_over.def")), False, r"^check_slvt: the SLVT share is over"),
        ("slvt", "components left out", slvt(given("slvt_truncated.def")), False, r"declares \d+ components and lists"),
        ("slvt", "a cell of the SRAM library", slvt(given("slvt_unknown_vt.def")), False,
         r"_ASAP7_75t_SRAM is of no known threshold voltage"),

        ("floorplan", "placed layout", floorplan(args.placed_def), True, r"^check-floorplan: all passed$"),
        ("floorplan", "a lane cell 50 um west", floorplan(faulty("lane_cell_west.def")), False,
         r"^FAIL  lane cells east of their staging buffers .*1 outside"),
        ("floorplan", "fch_dq[0] unplaced", floorplan(faulty("pin_unplaced.def")), False,
         r"^FAIL  every signal pin placed \(unplaced: fch_dq\[0\]\)"),
        ("floorplan", "lane cells renamed", floorplan(faulty("lanes_renamed.def")), False,
         r"^FAIL  lane cells east of their staging buffers and level with them \(0 cells\)"),
        ("floorplan", "a plain flop off the chains", floorplan(faulty("flop_off_chains.def")), False,
         r"^FAIL  every flop on a chain but the \d+ with asynchronous set .*1 plain flops off the chains: plain_flop\)"),

        ("flow", "good reports", flow(), True, r"^check_flow: PASS macros 32"),
        ("flow", "negative setup listed as pending", flow(timing={("func", "slow"): "timing_negative.json"},
                                                           pending="pending_slack"), True,
         r"^check_flow: setup slack -3.2 ps in func at slow, listed as pending"),
        ("flow", "two macros overlapping", flow(checks="checks_macro.rpt"), False, r"^check_flow: FAIL illegal_macros 1"),
        ("flow", "a supply pin on no net", flow(checks="checks_supply.rpt"), False,
         r"^check_flow: FAIL unconnected_supply_pins 1"),
        ("flow", "a net without wires", flow(checks="checks_unrouted.rpt"), False, r"^check_flow: FAIL unrouted_nets 1"),
        ("flow", "negative setup not pending", flow(timing={("func", "slow"): "timing_negative.json"}), False,
         r"^check_flow: FAIL setup slack -3.2 ps in func at slow and no vdc:slack row"),
        ("flow", "a NaN slack", flow(timing={("shift", "fast"): "timing_nan.json"}), False,
         r"timing_nan.json: a slack is not a number"),
        ("flow", "a mode's report missing", flow(timing={("shift", "fast"): "timing_func_fast.json"}), False,
         r"func at fast is given twice"),
        ("flow", "a figure missing", flow(checks="checks_short.rpt"), False, r"^check_flow: FAIL .*: no unrouted_nets"),
        ("flow", "an unconstrained output", flow(setup="check_setup_endpoint.txt"), False,
         r"^check_flow: FAIL check_setup is not clean: .*mc_req_addr\[4\]"),
        ("flow", "a constraint matching nothing", flow(log="final_unmatched.log"), False,
         r"^check_flow: FAIL .*STA-0366\] port 'scan_enable' not found"),
        ("flow", "a router marker", flow(drc="drc_marker.rpt"), False, r"^check_flow: FAIL 1 router violations"),
        ("flow", "the router report missing", flow(drc="no_such.rpt"), False, r"^check_flow: FAIL cannot read"),

        ("judge", "scan with chain 3 reversed", judge("scan", "scan_reversed.log", 1, "--chain", 3), True,
         r"the scan bench failed as it must"),
        ("judge", "scan that passed", judge("scan", "scan_pass.log", 0, "--chain", 3), False,
         r"chain 3 has no flop out of place; the simulation exited 0"),
        ("judge", "scan failing on another chain", judge("scan", "scan_reversed.log", 1, "--chain", 5), False,
         r"chain 5 has no flop out of place; chains \[3\] fail too"),
        ("judge", "scan cut short", judge("scan", "xcheck_pass.log", 124, "--chain", 3), False,
         r"summary lines for chains \[\]"),
        ("judge", "xcheck with core_rst_n tied off", judge("xcheck", "xcheck_tied.log", 1, "--outputs", "mc_req_valid",
                                                          "mc_rd_ready"), True, r"the xcheck bench failed as it must"),
        ("judge", "xcheck that passed", judge("xcheck", "xcheck_pass.log", 0, "--outputs", "mc_req_valid"), False,
         r"no summary line with unknown values; no XCHECK FAIL line"),
        ("judge", "xcheck unknown on another output", judge("xcheck", "xcheck_tied.log", 1, "--outputs", "reg_ack"),
         False, r"none of reg_ack reported unknown"),
        ("judge", "xcheck with a macro clock gate cut", judge("xcheck", "xcheck_gate.log", 1, "--outputs",
                                                             "g_lane[5].u_lane.u_staging.u_macro.rclk"), True,
         r"the xcheck bench failed as it must"),
        ("judge", "xcheck unknown on another macro pin", judge("xcheck", "xcheck_gate.log", 1, "--outputs",
                                                                "g_lane[4].u_lane.u_staging.u_macro.rclk"), False,
         r"none of g_lane\[4\]\.u_lane\.u_staging\.u_macro\.rclk reported unknown"),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    for name in ("core-skew", "insertion", "west-spread", "lane-spread", "forwarded-spread", "window", "max-share"):
        parser.add_argument(f"--{name}", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # the placed layout's faulty copies are made afresh, since the layout is too large to commit
    missing = [path for path in (args.placed_def, args.floorplan_def, args.chains, args.config)
               if not os.path.isfile(path)]
    if missing:
        sys.exit(f"selftest: cannot run the floorplan cases without {', '.join(missing)}")
    made = subprocess.run([sys.executable, "tests/checks/bad_inputs.py", "floorplan", "--def", args.placed_def,
                           "--out", args.out], capture_output=True, text=True)
    if made.returncode:
        sys.exit(f"selftest: faulty copies of {args.placed_def} not made:\n{made.stdout}{made.stderr}")

    failures = 0
    print(f"{'check':10} {'input':36} {'expected':9} {'exit':>4}  {'verdict':12} message")
    for check, label, command, passes, message in cases(args):
        run = subprocess.run([sys.executable, *map(str, command)], capture_output=True, text=True)
        output = run.stdout + run.stderr
        found = re.search(message, output, re.M)
        crashed = "Traceback (most recent call last)" in output
        if passes:
            right = run.returncode == 0 and found
        else:
            right = run.returncode != 0 and found and not crashed
        shown = output[output.rfind("\n", 0, found.start()) + 1:].split("\n")[0] if found else ""
        print(f"{check:10} {label:36} {'pass' if passes else 'fail':9} {run.returncode:4}  "
              f"{'as expected' if right else 'WRONG':12} {shown[:90]}")
        if not right:
            failures += 1
            print(f"  {' '.join(map(str, command))}\n  expected /{message}/, got:")
            print("".join(f"    {line}\n" for line in output.splitlines()[-12:]), end="")
    if failures:
        print(f"selftest: {failures} checks did not behave as expected")
        return 1
    print("selftest: every check passed its good inputs and failed each faulty one with its own message")
    return 0


if __name__ == "__main__":
    sys.exit(main())
