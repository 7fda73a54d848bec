#!/usr/bin/env python3
# =============================================================================
# power_groups.py : power of the gated groups in two power runs
# =============================================================================

import argparse
import csv
import re
import sys

# Registers of each group by name, in the released and the gated netlist.
# The bank gates' group is the macros themselves.
GROUPS = [
    ("bank macros",              r"u_memory\.u_store\.u_bank\d\.u_sram_(lo|hi)\.u_macro$",
                                 r"u_bank\d\.u_macro_gate\."),
    ("bank row and data",        r"u_memory\.u_store\.u_bank\d\.(row_q|data_q)\[",
                                 r"u_bank\d\.u_data_gate\."),
    ("ring receive entries",     r"u_(row|col)_ring\.u_recv\.(entry\[|g_entry\[\d+\]\.value)",
                                 r"u_(row|col)_ring\.u_recv\.g_entry"),
    ("ring send entries",        r"u_(row|col)_ring\.u_send\.(entry\[|g_entry\[\d+\]\.value)",
                                 r"u_(row|col)_ring\.u_send\.g_entry"),
    ("DMA descriptors",          r"u_memory\.u_dma\.(slot_(node|remote|local|beats|rows|local_stride|remote_stride)\[|g_slot\[\d+\]\.\w+_q\[)",
                                 r"u_memory\.u_dma\.g_slot"),
    ("network queue entries",    r"u_memory\.u_net\.u_(request|response)_queue\.(entry\[|g_entry\[\d+\]\.value)",
                                 r"_queue\.g_entry"),
    ("configuration",            r"u_memory\.u_config\.(node|ring_enable|generation|generation_valid)[\[$]",
                                 r"u_memory\.u_config\.u_gate\."),
]


def read_instances(path):
    rows = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or "total_w" not in reader.fieldnames:
            sys.exit("power_groups: %s has no total_w column" % path)
        for row in reader:
            rows[row["instance"]] = (row["cell"], float(row["total_w"]))
    if not rows:
        sys.exit("power_groups: %s is empty" % path)
    return rows


def read_trees(path):
    trees = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        # the database escapes the brackets of bus-like names
        for row in reader:
            trees[row["instance"].replace("\\", "")] = row["gate"].replace("\\", "")
    if not trees:
        sys.exit("power_groups: %s lists no gate" % path)
    return trees


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="instances.tsv of the released tile")
    parser.add_argument("--gated", required=True, help="instances.tsv of the low-power tile")
    parser.add_argument("--trees", required=True, help="gate and tree cell list of the low-power tile")
    arguments = parser.parse_args()

    released = read_instances(arguments.released)
    gated = read_instances(arguments.gated)
    trees = read_trees(arguments.trees)

    for instance in trees:
        if instance not in gated:
            sys.exit("power_groups: %s is in the tree list but not in the power run" % instance)

    print("%-24s %6s %6s %10s %10s %10s %10s %10s" % (
        "group", "cells", "cells", "released", "gated", "saved", "gates and", "net"))
    print("%-24s %6s %6s %10s %10s %10s %10s %10s" % (
        "", "rel.", "gated", "mW", "mW", "mW", "trees mW", "mW"))
    total_saved = 0.0
    total_cost = 0.0
    for title, register_pattern, gate_pattern in GROUPS:
        pattern = re.compile(register_pattern)
        before = [power for name, (cell, power) in released.items() if pattern.match(name)]
        after = [power for name, (cell, power) in gated.items() if pattern.match(name)]
        if not before or not after:
            sys.exit("power_groups: group %s matches no instance in one of the runs" % title)
        gate = re.compile(gate_pattern)
        cost = sum(gated[instance][1] for instance, owner in trees.items() if gate.search(owner))
        if not any(gate.search(owner) for owner in trees.values()):
            sys.exit("power_groups: group %s has no gate in the tree list" % title)
        saved = 1e3 * (sum(before) - sum(after))
        cost *= 1e3
        total_saved += saved
        total_cost += cost
        print("%-24s %6d %6d %10.3f %10.3f %10.3f %10.3f %10.3f" % (
            title, len(before), len(after), 1e3 * sum(before), 1e3 * sum(after), saved, cost, saved - cost))
    print("%-24s %6s %6s %10s %10s %10.3f %10.3f %10.3f" % (
        "groups together", "", "", "", "", total_saved, total_cost, total_saved - total_cost))

    whole_before = 1e3 * sum(power for cell, power in released.values())
    whole_after = 1e3 * sum(power for cell, power in gated.values())
    print("%-24s %6d %6d %10.3f %10.3f %10.3f" % (
        "every instance", len(released), len(gated), whole_before, whole_after, whole_before - whole_after))


if __name__ == "__main__":
    main()
