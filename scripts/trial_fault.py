#!/usr/bin/env python3
# Route trial failure on a buried pin

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Pass only if a route trial failed, and failed only for one buried pin.")
    parser.add_argument("result", help="result file of the trial check")
    parser.add_argument("--pin", required=True, help="block pin that was moved inside the obstruction")
    parser.add_argument("--check-status", type=int, required=True, help="exit status of the trial check")
    args = parser.parse_args()
    try:
        with open(args.result) as handle:
            result = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"trial_fault: cannot read {args.result}: {error}")
    source = f"net:{args.pin}"

    # The trial must have failed
    print(f"trial_fault: trial check exit status {args.check_status}, result {'pass' if result['pass'] else 'fail'}")
    if args.check_status == 0 or result["pass"]:
        sys.exit(f"trial_fault: FAIL, the trial passed with {args.pin} buried")

    # The buried pin must be out of reach or reached through the obstruction
    unreached = args.pin in result["unreached"]
    inside = args.pin in result["inside_obstruction"]
    print(f"trial_fault: {args.pin} {'not reached' if unreached else 'reached'}, "
          f"{result['inside_obstruction'].get(args.pin, 0)} of its routed shapes inside the obstruction")
    if not unreached and not inside:
        sys.exit(f"trial_fault: FAIL, {args.pin} was reached from outside the obstruction")

    # Every failure must come from the buried pin
    # Marker and overflow lines are counts, so each marker and each place of
    # overflow must name the pin's net among its sources.
    others = []
    for failure in result["failures"]:
        if failure["net"] == args.pin:
            reason = "the pin's net"
        elif failure["check"] == "markers" and result["markers"] is not None:
            strangers = [marker for marker in result["marker_list"] if source not in marker["sources"]]
            reason = None if strangers else "markers, each on the pin's net"
        elif failure["check"] == "congestion" and result["congestion"]:
            strangers = [entry for entry in result["congestion"] if source not in entry["sources"]]
            reason = None if strangers else "overflow, each place on the pin's net"
        else:
            reason = None
        print(f"trial_fault: {failure['text']}: {reason or 'NOT from the buried pin'}")
        if reason is None:
            others.append(failure["text"])
    if others:
        sys.exit(f"trial_fault: FAIL, the trial also failed for {len(others)} other reasons")
    print(f"trial_fault: PASS, the trial failed on {args.pin} alone, {len(result['failures'])} failures")


if __name__ == "__main__":
    main()
