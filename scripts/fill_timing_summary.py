#!/usr/bin/env python3
"""Endpoint slacks with and without the metal fill, held to the fill's limits"""

import argparse
import json
import math
import os
import sys

COLUMNS = ["endpoint", "setup_check", "setup_nofill_ns", "setup_fill_ns", "setup_start_nofill", "setup_start_fill",
           "setup_launch_ns", "setup_capture_ns", "setup_data_ns",
           "hold_check", "hold_nofill_ns", "hold_fill_ns", "hold_start_nofill", "hold_start_fill"]
SPLIT = ("launch", "capture", "data")
RECORD_KEYS = ["signoff_setup_ns", "signoff_hold_ns", "setup_nofill_ns", "setup_fill_ns", "hold_nofill_ns",
               "hold_fill_ns", "setup_endpoints", "hold_endpoints"]
LISTED = 5
SPLIT_TOLERANCE_NS = 1e-5


def say(text):
    print(f"Fill timing: {text}", flush=True)


class Refused(Exception):
    pass


def read_side(fields, first, where, split=False):
    count = 8 if split else 5
    check, nofill, fill, start_nofill, start_fill = fields[first:first + 5]
    if fields[first:first + count] == ["-"] * count:
        return None
    try:
        nofill, fill = float(nofill), float(fill)
    except ValueError:
        raise Refused(f"{where}: slack {fields[first + 1]!r} or {fields[first + 2]!r} is not a number")
    if not (math.isfinite(nofill) and math.isfinite(fill)) or "-" in (check, start_nofill, start_fill):
        raise Refused(f"{where}: incomplete {fields[first]!r} entry")
    entry = {"check": check, "nofill": nofill, "fill": fill, "start_nofill": start_nofill, "start_fill": start_fill}
    if split:
        # The launch, capture and data parts must make up the loss
        try:
            parts = [float(value) for value in fields[first + 5:first + 8]]
        except ValueError:
            raise Refused(f"{where}: setup loss split {' '.join(fields[first + 5:first + 8])} is not three numbers")
        loss = nofill - fill
        if not all(math.isfinite(part) for part in parts) or abs(sum(parts) - loss) > SPLIT_TOLERANCE_NS:
            raise Refused(f"{where}: setup loss split {' '.join(f'{part:+.6f}' for part in parts)} ns does not add "
                          f"up to the loss of {loss:.6f} ns")
        entry.update(zip(SPLIT, parts))
    return entry


def read_session(folder, mode, corner):
    table_file = os.path.join(folder, "endpoints.tsv")
    record_file = os.path.join(folder, "figures.json")
    for name in (table_file, record_file):
        if not os.path.isfile(name):
            raise Refused(f"no session {mode} {corner}: {name} is missing")
    with open(record_file) as source:
        try:
            record = json.load(source)
        except json.JSONDecodeError as error:
            raise Refused(f"{record_file} is not JSON ({error})")
    missing = [key for key in RECORD_KEYS if not isinstance(record.get(key), (int, float))]
    if missing or record.get("mode") != mode or record.get("corner") != corner:
        raise Refused(f"{record_file} is not the record of {mode} {corner}, or lacks {', '.join(missing)}")

    setup, hold = {}, {}
    with open(table_file) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Refused(f"{table_file} has the columns {header}, not {COLUMNS}")
        for number, line in enumerate(source, 2):
            where = f"{table_file}:{number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Refused(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
            endpoint = fields[0]
            if endpoint in setup or endpoint in hold:
                raise Refused(f"{where}: {endpoint} listed twice")
            for side, first in ((setup, 1), (hold, 9)):
                entry = read_side(fields, first, where, split=side is setup)
                if entry:
                    side[endpoint] = entry

    # The table must hold every endpoint that the session counted, with the
    # worst slack that the timer gave to within a picosecond
    for name, side in (("setup", setup), ("hold", hold)):
        if not side:
            raise Refused(f"{table_file} lists no {name} endpoints")
        if len(side) != record[f"{name}_endpoints"]:
            raise Refused(f"{table_file} lists {len(side)} {name} endpoints, the session timed "
                          f"{record[f'{name}_endpoints']}")
        for bound in ("nofill", "fill"):
            least = min(entry[bound] for entry in side.values())
            if abs(least - record[f"{name}_{bound}_ns"]) > 0.001:
                raise Refused(f"{table_file}: worst {name} slack {bound} is {least:.6f} ns, the session's "
                              f"{record[f'{name}_{bound}_ns']:.6f} ns")
    return record, setup, hold


def path_text(endpoint, entry):
    start = entry["start_fill"]
    if entry["start_nofill"] != start:
        start += f" (without fill {entry['start_nofill']})"
    text = f"{start} to {endpoint}, {entry['nofill']:.4f} ns without fill, {entry['fill']:.4f} ns with fill"
    if "launch" in entry:
        text += f"; {split_text(entry)}"
    return text


def split_text(entry):
    return ", ".join(f"{name} {entry[name]:+.4f}" for name in SPLIT)


def split_record(endpoint, entry):
    return {"endpoint": endpoint, "startpoint_nofill": entry["start_nofill"], "startpoint_fill": entry["start_fill"],
            "loss_ns": round(entry["nofill"] - entry["fill"], 6),
            **{f"{name}_ns": entry[name] for name in SPLIT}}


def listing(items, label, lowest=False):
    """The first few distinct paths of (figure, endpoint, mode, entry), with the modes that share each"""
    paths = {}
    for figure, endpoint, mode, entry in items:
        key = (endpoint, entry["start_fill"], entry["nofill"], entry["fill"])
        if key not in paths:
            paths[key] = (figure, endpoint, entry, [])
        paths[key][3].append(mode)
    ordered = sorted(paths.values(), key=lambda item: ((item[0] if lowest else -item[0]), item[1]))
    return [f"{label} {figure:.4f} ns in {'/'.join(modes)}, {path_text(endpoint, entry)}"
            for figure, endpoint, entry, modes in ordered[:LISTED]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the fill timing folder, with a MODE_CORNER folder for each session")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--window", type=float, required=True, help="setup slack below which an endpoint is held, ns")
    parser.add_argument("--loss", type=float, required=True, help="largest setup loss allowed in the window, ns")
    parser.add_argument("-o", "--output", required=True, help="summary JSON")
    arguments = parser.parse_args()

    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    if "slow" not in arguments.corners:
        say("FAIL (no slow corner to hold the setup loss at)")
        return 1

    # Read every session, and name every one that is missing or broken
    sessions = {}
    refused = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            try:
                sessions[mode, corner] = read_session(os.path.join(arguments.folder, f"{mode}_{corner}"), mode, corner)
            except Refused as error:
                refused.append(str(error))
    for text in refused:
        say(f"FAIL ({text})")
    if refused:
        return 1

    # Each mode times the same endpoints at every corner
    for mode in arguments.modes:
        for index, name in ((1, "setup"), (2, "hold")):
            first = set(sessions[mode, arguments.corners[0]][index])
            for corner in arguments.corners[1:]:
                other = set(sessions[mode, corner][index])
                if other != first:
                    only = sorted(first ^ other)
                    say(f"FAIL ({mode}: {len(only)} {name} endpoints differ between {arguments.corners[0]} and "
                        f"{corner}, such as {only[0]})")
                    return 1

    failures = []
    summary = {}
    losses = []
    say(f"{'mode':8} {'corner':6} {'setup':>8} {'w/ fill':>8} {'hold':>8} {'w/ fill':>8} {'worse':>8}  "
        f"hold endpoints worse with fill")
    for mode in arguments.modes:
        summary[mode] = {}
        for corner in arguments.corners:
            record, setup, hold = sessions[mode, corner]
            worse = {endpoint: min(entry["nofill"], entry["fill"]) for endpoint, entry in hold.items()}
            worse_with_fill = sum(1 for entry in hold.values() if entry["fill"] < entry["nofill"])
            hold_worse = min(worse.values())
            summary[mode][corner] = {
                "signoff_setup_ns": record["signoff_setup_ns"],
                "signoff_hold_ns": record["signoff_hold_ns"],
                "setup_nofill_ns": record["setup_nofill_ns"],
                "setup_fill_ns": record["setup_fill_ns"],
                "hold_nofill_ns": record["hold_nofill_ns"],
                "hold_fill_ns": record["hold_fill_ns"],
                "hold_worse_ns": hold_worse,
                "endpoints_hold_worse_with_fill": worse_with_fill,
                "setup_endpoints": len(setup),
                "hold_endpoints": len(hold),
            }
            say(f"{mode:8} {corner:6} {record['setup_nofill_ns']:8.4f} {record['setup_fill_ns']:8.4f} "
                f"{record['hold_nofill_ns']:8.4f} {record['hold_fill_ns']:8.4f} {hold_worse:8.4f}  "
                f"{worse_with_fill} of {len(hold)}")

            # Setup with the fill
            if record["setup_fill_ns"] < 0:
                endpoint = min(setup, key=lambda name: setup[name]["fill"])
                failures.append(f"{mode} {corner}: setup {record['setup_fill_ns']:.4f} ns with fill at {endpoint}")

            # Hold at the worse of the two bounds
            if hold_worse < 0:
                missed = sum(1 for slack in worse.values() if slack < 0)
                endpoint = min(worse, key=worse.get)
                failures.append(f"{mode} {corner}: {missed} hold endpoints negative at the worse bound, "
                                f"{hold_worse:.4f} ns at {endpoint}")

    # Setup loss of the endpoints in the window at the slow corner
    for mode in arguments.modes:
        setup = sessions[mode, "slow"][1]
        window = sorted(((entry["nofill"] - entry["fill"], endpoint, entry) for endpoint, entry in setup.items()
                         if min(entry["nofill"], entry["fill"]) < arguments.window),
                        key=lambda item: (-item[0], item[1]))
        over = [item for item in window if item[0] > arguments.loss]
        figures = summary[mode]["slow"]
        figures["setup_window_endpoints"] = len(window)
        figures.update(largest_setup_loss_ns=None, largest_setup_loss_startpoint=None,
                       largest_setup_loss_endpoint=None, largest_setup_loss_split_ns=None)
        figures["setup_window_split"] = [split_record(endpoint, entry) for _, endpoint, entry in window]
        if not window:
            say(f"{mode} slow: no setup endpoint under {arguments.window} ns")
            continue
        loss, endpoint, entry = window[0]
        figures.update(largest_setup_loss_ns=round(loss, 6), largest_setup_loss_startpoint=entry["start_fill"],
                       largest_setup_loss_endpoint=endpoint,
                       largest_setup_loss_split_ns={name: entry[name] for name in SPLIT})
        say(f"{mode} slow: {len(window)} setup endpoints under {arguments.window} ns, {len(over)} lose more than "
            f"{arguments.loss} ns, the most {loss:.4f} ns from {path_text(endpoint, entry)}")
        if over:
            means = {name: sum(item[2][name] for item in over) / len(over) for name in SPLIT}
            say(f"{mode} slow: the {len(over)} losses over {arguments.loss} ns split on average into "
                f"{split_text(means)} ns")
        losses.extend((loss, endpoint, mode, entry) for loss, endpoint, entry in over)
        if over:
            failures.append(f"{mode} slow: {len(over)} setup endpoints under {arguments.window} ns lose more than "
                            f"{arguments.loss} ns, up to {loss:.4f} ns at {endpoint}")
    if losses:
        say("slow: the largest setup losses")
        for text in listing(losses, "loses"):
            say("  " + text)

    # Hold endpoints that the fill makes worse, at each corner
    for corner in arguments.corners:
        worse = [(min(entry["nofill"], entry["fill"]), endpoint, mode, entry)
                 for mode in arguments.modes for endpoint, entry in sessions[mode, corner][2].items()
                 if entry["fill"] < entry["nofill"]]
        counted = sum(summary[mode][corner]["hold_endpoints"] for mode in arguments.modes)
        say(f"{corner}: {len(worse)} of {counted} hold endpoints in the {len(arguments.modes)} modes are worse "
            f"with fill" + (", the worst" if worse else ""))
        for text in listing(worse, "worse bound", lowest=True):
            say("  " + text)

    result = {
        "result": "FAIL" if failures else "PASS",
        "failures": failures,
        "setup_window_ns": arguments.window,
        "setup_loss_limit_ns": arguments.loss,
        "modes": summary,
    }
    partial = arguments.output + ".part"
    with open(partial, "w") as target:
        json.dump(result, target, indent=2)
        target.write("\n")
    os.replace(partial, arguments.output)
    for text in failures:
        say(f"FAIL ({text})")
    if failures:
        return 1
    say(f"PASS ({len(sessions)} sessions, summary in {arguments.output})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
