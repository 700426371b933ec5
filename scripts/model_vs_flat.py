#!/usr/bin/env python3
import argparse
import os
import re
import sys

COLUMNS = ["port", "direction", "clock", "kind", "setup_ps", "hold_ps", "setup_end", "hold_end"]
CHECKS = {"setup": "setup_ps", "hold": "hold_ps"}
NUMBER = re.compile(r"^-?\d+\.\d+$")


class Unread(Exception):
    pass


def read_ports(path):
    if not os.path.isfile(path):
        raise Unread(f"no {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Unread(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Unread(f"{path}:{number}: unread line {line.rstrip()!r}")
            row = dict(zip(COLUMNS, fields))
            for key in CHECKS.values():
                if row[key] != "-" and not NUMBER.match(row[key]):
                    raise Unread(f"{path}:{number}: {key} {row[key]!r} is no slack")
                row[key] = None if row[key] == "-" else float(row[key])
            if row["direction"] not in ("input", "output"):
                raise Unread(f"{path}:{number}: direction {row['direction']!r}")
            if row["port"] in rows:
                raise Unread(f"{path}:{number}: {row['port']} twice")
            rows[row["port"]] = row
    if not rows:
        raise Unread(f"{path}: no ports")
    return rows


def group(port):
    return port.split("[", 1)[0]


def main():
    parser = argparse.ArgumentParser(description="Compares the model's port slacks with flat timing's.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    arguments = parser.parse_args()

    misses = []
    unread = []
    quiet = {}
    summary = []
    for corner in arguments.corners.split():
        try:
            tables = {name: read_ports(os.path.join(arguments.out, corner, f"{name}.tsv"))
                      for name in ("flat_ports", "model_ports", "flat_nominal", "model_nominal")}
        except Unread as error:
            unread.append(str(error))
            continue
        flat, model = tables["flat_ports"], tables["model_ports"]
        if any(set(table) != set(flat) for table in tables.values()):
            only = sorted(set().union(*tables.values()) - set(flat).intersection(*tables.values()))
            unread.append(f"{corner}: the tables list different ports ({', '.join(only[:5])})")
            continue
        groups = {}
        for port in sorted(flat):
            if flat[port]["direction"] != model[port]["direction"]:
                unread.append(f"{corner}: {port} is {flat[port]['direction']} flat and {model[port]['direction']} in the model")
                continue
            for check, key in CHECKS.items():
                flat_slack, model_slack = flat[port][key], model[port][key]
                if flat_slack is None and model_slack is None:
                    quiet.setdefault((port, flat[port]["kind"], model[port]["kind"]), []).append(f"{corner} {check}")
                    continue
                if flat_slack is None or model_slack is None:
                    side = "flat timing" if model_slack is None else "the model"
                    misses.append(f"{corner:5} {check:5} {port:16} timed only in {side}")
                    continue
                difference = model_slack - flat_slack
                flat_nominal, model_nominal = tables["flat_nominal"][port][key], tables["model_nominal"][port][key]
                if flat_nominal is None or model_nominal is None:
                    unread.append(f"{corner}: {port} {check} has no nominal slack")
                    continue
                entry = groups.setdefault((check, group(port), flat[port]["direction"]), [])
                entry.append((port, flat_slack, model_slack, difference, model_nominal - flat_nominal))
                if abs(difference) > arguments.tolerance:
                    misses.append(f"{corner:5} {check:5} {port:16} flat {flat_slack:9.2f}  model {model_slack:9.2f}"
                                  f"  model - flat {difference:+8.2f} ps  ({flat[port]['setup_end' if check == 'setup' else 'hold_end']})")
        for (check, name, direction), entries in sorted(groups.items()):
            flat_worst = min(entries, key=lambda entry: entry[1])
            model_worst = min(entries, key=lambda entry: entry[2])
            differences = [entry[3] for entry in entries]
            nominal = [entry[4] for entry in entries]
            outside = sum(abs(value) > arguments.tolerance for value in differences)
            summary.append(f"{corner:6} {check:6} {direction:6} {name:12} {len(entries):5} "
                           f"{flat_worst[1]:9.2f} {model_worst[2]:9.2f} {min(differences):+9.2f} {max(differences):+9.2f} "
                           f"{min(nominal):+9.2f} {max(nominal):+9.2f} {outside:6}")

    print(f"model against flat timing, func mode, tolerance {arguments.tolerance:g} ps")
    print("diff: model minus flat slack, with the SDC's derates (judged) and without any (nominal)")
    print()
    print(f"{'corner':6} {'check':6} {'dir':6} {'port':12} {'bits':>5} {'flat ps':>9} {'model ps':>9} "
          f"{'diff min':>9} {'diff max':>9} {'nom min':>9} {'nom max':>9} {'misses':>6}")
    for line in summary:
        print(line)
    if quiet:
        print()
        print("no clocked path at either side (kind flat / model):")
        for (port, flat_kind, model_kind), where in sorted(quiet.items()):
            print(f"  {port:16} {flat_kind} / {model_kind}: {', '.join(where)}")
    if misses:
        print()
        print(f"misses: {len(misses)}")
        for miss in misses:
            print(f"  {miss}")
    if unread:
        print()
        for problem in unread:
            print(f"model_vs_flat: {problem}")
    return 1 if misses or unread else 0


if __name__ == "__main__":
    sys.exit(main())
