#!/usr/bin/env python3
# ----------------------------------------------------------------------
# views_report.py    Liberty views against flat timing, and clocks
# ----------------------------------------------------------------------

import argparse
import collections
import re
import statistics
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model-dir", required=True, help="folder of the Liberty sessions' figures")
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
args.corners = [corner.upper() for corner in args.corners]

SAMPLES = [
    "s_axis_vtx_tvalid", "s_axis_vtx_tdata[0]", "s_axis_vtx_tdata[127]", "s_axis_vtx_tready",
    "m_axis_pix_tready", "m_axis_pix_tvalid", "m_axis_pix_tdata[0]", "m_axis_pix_tlast",
    "ring_in_valid", "ring_in_data[0]", "ring_out_valid", "ring_out_data[7]",
]
INTERFACES = ["s_axis_vtx_", "m_axis_pix_", "ring_", "scan_"]
ARC_NAMES = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock to output"}


def number(text):
    return None if text == "-" else float(text)


def interface(port):
    for prefix in INTERFACES:
        if port.startswith(prefix):
            return prefix + "*"
    return port


# ======================================================================
# Figures
# ======================================================================

# arcs[corner][port][arc] = list of (edge, liberty, flat nominal, flat derated, delivered)
arcs = collections.defaultdict(lambda: collections.defaultdict(lambda: collections.defaultdict(list)))
latency = collections.defaultdict(dict)
facing = collections.defaultdict(dict)
clock_settings = collections.defaultdict(dict)

for corner in args.corners:
    name = corner.lower()
    try:
        with open(f"{args.model_dir}/arcs_{name}.tsv") as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream if not line.startswith("#")]
        with open(f"{args.model_dir}/clocks_{name}.tsv") as stream:
            clock_lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"views_report.py: {error}")
    for row in rows:
        if len(row) != 9:
            sys.exit(f"views_report.py: unparsed row in arcs_{name}.tsv: {row}")
        _, port, clock, arc, edge, liberty, flat_nominal, flat_derated, delivered = row
        arcs[corner][port][arc].append((edge, number(liberty), number(flat_nominal),
                                        number(flat_derated), number(delivered)))
    for line in clock_lines:
        match = re.match(r"# (\S+) period (\S+) setup uncertainty (\S+) hold uncertainty (\S+) port load (\S+)", line)
        if match:
            clock_settings[corner][match.group(1)] = [float(value) for value in match.groups()[1:]]
            continue
        if line.startswith("#"):
            continue
        _, clock, register, value, port = line.split("\t")
        latency[corner].setdefault(clock, {})[register] = float(value)
        if port != "-":
            facing[corner].setdefault(clock, {})[register] = port
    for port in SAMPLES:
        if port not in arcs[corner]:
            sys.exit(f"views_report.py: no arcs of {port} at {corner}")


def worst(entries, column):
    values = [entry[column] for entry in entries if entry[column] is not None]
    return max(values) if values else None


def text(value, width=9):
    return f"{'-':>{width}}" if value is None else f"{value:>{width}.1f}"


lines = []
out = lines.append

# ======================================================================
# Liberty against flat timing
# ======================================================================

out("Liberty against flat timing of the same layout, SPEF and SDC (ps)")
out("")
out("Liberty is the value that write_timing_model wrote, at the SDC's port load for")
out("clock-to-output arcs. Flat is the session's own timing of the final database, the")
out("nominal column with unset_timing_derate, the derated column with the SDC's derates.")
out("The delivered Liberty holds the derated figure. Each entry is the worse of rise")
out("and fall at the port.")
out("")
out(f"{'Corner':<6} {'Port':<22} {'Arc':<16} {'Liberty':>9} {'Flat':>9} {'Flat,':>9} {'Delivered':>9}")
out(f"{'':<6} {'':<22} {'':<16} {'nominal':>9} {'nominal':>9} {'derated':>9} {'':>9}")
for corner in args.corners:
    for port in SAMPLES:
        for arc in ("rising_edge", "setup_rising", "hold_rising"):
            entries = arcs[corner][port].get(arc)
            if not entries:
                continue
            out(f"{corner:<6} {port:<22} {ARC_NAMES[arc]:<16}" + " " +
                " ".join(text(worst(entries, column)) for column in (1, 2, 3, 4)))
out("")

out("Largest difference between Liberty and flat timing over every port (ps)")
out("")
out(f"{'Corner':<6} {'Ports':<14} {'Arc':<16} {'Ports':>6} {'Liberty less':>13} {'Derates add':>12}")
out(f"{'':<6} {'':<14} {'':<16} {'':>6} {'flat nominal':>13} {'':>12}")
for corner in args.corners:
    groups = collections.defaultdict(list)
    for port, port_arcs in arcs[corner].items():
        for arc, entries in port_arcs.items():
            if arc in ARC_NAMES:
                groups[(interface(port), arc)].append(entries)
    for (group, arc), port_entries in sorted(groups.items()):
        differences = [entry[1] - entry[2] for entries in port_entries for entry in entries
                       if entry[2] is not None]
        shifts = [entry[3] - entry[2] for entries in port_entries for entry in entries
                  if entry[2] is not None]
        if not differences:
            out(f"{corner:<6} {group:<14} {ARC_NAMES[arc]:<16} {len(port_entries):>6} {'no flat figure':>13}")
            continue
        largest = max(differences, key=abs)
        out(f"{corner:<6} {group:<14} {ARC_NAMES[arc]:<16} {len(port_entries):>6} {largest:>13.2f} "
            f"{min(shifts):>5.1f} to {max(shifts):>4.1f}")
out("")

# A clock-to-output arc has one table, which a hold check at the top also
# reads, so the earliest arrival at the outputs is given apart
out("Earliest output arrival by interface, flat with the SDC's derates (ps)")
out("")
out(f"{'Corner':<6} {'Ports':<14} {'Outputs':>7} {'Earliest':>9} {'Liberty':>9}")
out(f"{'':<6} {'':<14} {'':>7} {'':>9} {'smallest':>9}")
for corner in args.corners:
    groups = collections.defaultdict(list)
    for port, port_arcs in arcs[corner].items():
        if "earliest_output" in port_arcs:
            groups[interface(port)].append(port)
    for group, ports in sorted(groups.items()):
        earliest = min(entry[3] for port in ports for entry in arcs[corner][port]["earliest_output"])
        smallest = min(entry[4] for port in ports for entry in arcs[corner][port]["rising_edge"])
        out(f"{corner:<6} {group:<14} {len(ports):>7} {earliest:>9.1f} {smallest:>9.1f}")
out("")

# ======================================================================
# Clocks
# ======================================================================

out("Clock insertion delay at the registers (ps)")
out("")
out("Each register's delay is midway between early and late arrival with the SDC's")
out("derates, from an ideal edge at the clock pin. Port registers face a data port of")
out("the clock. Their offsets are taken from the mean of all registers.")
out("")
out(f"{'Corner':<6} {'Clock':<9} {'Registers':>9} {'Earliest':>9} {'Mean':>9} {'Latest':>9} "
    f"{'Port':>6} {'Port offset':>16}")
out(f"{'':<6} {'':<9} {'':>9} {'':>9} {'':>9} {'':>9} {'regs':>6} {'from mean':>16}")
for corner in args.corners:
    for clock in ("core_clk", "cfg_clk"):
        values = latency[corner][clock]
        mean = statistics.fmean(values.values())
        ports = [values[register] - mean for register in facing[corner].get(clock, {}) if register in values]
        out(f"{corner:<6} {clock:<9} {len(values):>9} {min(values.values()):>9.1f} {mean:>9.1f} "
            f"{max(values.values()):>9.1f} {len(ports):>6} {min(ports):>7.1f} to {max(ports):>5.1f}")
out("")

out("Port registers by interface, offset from the clock's mean (ps)")
out("")
out(f"{'Corner':<6} {'Ports':<14} {'Registers':>9} {'Earliest':>9} {'Latest':>9}")
for corner in args.corners:
    groups = collections.defaultdict(list)
    for clock, registers in facing[corner].items():
        mean = statistics.fmean(latency[corner][clock].values())
        for register, port in registers.items():
            if register in latency[corner][clock]:
                groups[interface(port)].append(latency[corner][clock][register] - mean)
    for group, offsets in sorted(groups.items()):
        out(f"{corner:<6} {group:<14} {len(offsets):>9} {min(offsets):>9.1f} {max(offsets):>9.1f}")
out("")

# ======================================================================
# Ring hop
# ======================================================================

# One hop from a slice's ring_out to the ring_in of the slice above, with
# equal cfg_clk arrival at both clock pins and no wire between the pins
out("One ring hop, ring_out_* to ring_in_* of the next slice, from the delivered Liberty (ps)")
out("")
out("Both slices get cfg_clk at their pins at the same time, and the wire between the")
out("pins is not counted. The earliest output is the flat derated arrival.")
out("")
out(f"{'Corner':<6} {'Clock to':>9} {'Setup':>9} {'Setup':>9} {'Earliest':>9} {'Hold':>9} {'Hold':>9}")
out(f"{'':<6} {'output':>9} {'':>9} {'slack':>9} {'output':>9} {'':>9} {'slack':>9}")
for corner in args.corners:
    period, setup_uncertainty, hold_uncertainty, load = clock_settings[corner]["cfg_clk"]
    outputs = [entry for port, port_arcs in arcs[corner].items() if port.startswith("ring_out_")
               for entry in port_arcs["rising_edge"]]
    earliest = [entry for port, port_arcs in arcs[corner].items() if port.startswith("ring_out_")
                for entry in port_arcs["earliest_output"]]
    setups = [entry for port, port_arcs in arcs[corner].items() if port.startswith("ring_in_")
              for entry in port_arcs["setup_rising"]]
    holds = [entry for port, port_arcs in arcs[corner].items() if port.startswith("ring_in_")
             for entry in port_arcs["hold_rising"]]
    clock_to_output = max(entry[4] for entry in outputs)
    setup = max(entry[4] for entry in setups)
    first_output = min(entry[3] for entry in earliest)
    hold = max(entry[4] for entry in holds)
    out(f"{corner:<6} {clock_to_output:>9.1f} {setup:>9.1f} "
        f"{period - setup_uncertainty - clock_to_output - setup:>9.1f} {first_output:>9.1f} {hold:>9.1f} "
        f"{first_output - hold - hold_uncertainty:>9.1f}")
out("")

with open(args.out, "w") as stream:
    stream.write("\n".join(lines))
print(f"Wrote {args.out}")
