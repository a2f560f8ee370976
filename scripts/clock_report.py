#!/usr/bin/env python3
# =============================================================================
# clock_report.py: clock insertion, spread and slew by corner and mode
# =============================================================================

import argparse
import json
import os
import re
import statistics
import subprocess
import sys
import tempfile

MODES   = ("func", "shift")
CORNERS = ("slow", "typ", "fast")

# =============================================================================
# Collection inside OpenROAD
# =============================================================================
# One session serves one corner and one mode, since with several corners
# loaded the timer mixes their latencies.
COLLECT = r"""
source flow/config.tcl
source flow/common.tcl
set_thread_count 1

read_db {database}
read_libraries {corner}
set ::clock_tree_built 1
read_mode_constraints {mode}
source $platform/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Parasitics
set spef {{{spef}}}
set routed 0
foreach net [[ord::get_db_block] getNets] {{
    if {{[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"}} {{
        set routed 1
        break
    }}
}}
if {{$spef ne ""}} {{
    # The sign-off run's SPEF may use | as its divider, since the flat
    # netlist has slashes in names.
    set handle [open $spef]
    set divider /
    while {{[gets $handle line] >= 0}} {{
        if {{[regexp {{^\*DIVIDER\s+(\S)}} $line -> divider]}} {{
            break
        }}
    }}
    close $handle
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
    puts "parasitics: $spef"
}} elseif {{$routed}} {{
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    puts "parasitics: extracted"
}} else {{
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}}
report_worst_slack -max > /dev/null

# Sinks
# The SRAMs' BIST clock is tied off, so A_CLK is their only clock pin.
set clock_gates {{sg13g2_slgcp_1 sg13g2_lgcp_1}}
set output [open {output} w]
foreach clock [all_clocks] {{
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins] {{
        if {{[get_property [get_cells -of_objects $pin] ref_name] in $clock_gates}} {{
            continue
        }}
        puts $output [join [list sink $name [get_full_name $pin] register \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]] \t]
    }}
}}
foreach inst [[ord::get_db_block] getInsts] {{
    if {{![[$inst getMaster] isBlock]}} {{
        continue
    }}
    foreach iterm [$inst getITerms] {{
        if {{[[$iterm getMTerm] getName] ne "A_CLK"}} {{
            continue
        }}
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set clocks [get_property $pin clocks]
        if {{[llength $clocks] != 1}} {{
            puts $output [join [list error "[get_full_name $pin] has [llength $clocks] clocks"] \t]
            continue
        }}
        puts $output [join [list sink [get_name [lindex $clocks 0]] [get_full_name $pin] sram \
            [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]] \t]
    }}
}}

# Clock network pins
# The network is traced from each clock pad through buffers, inverters and
# clock gates, and every pin on its nets is read.
if {{{tree_slew}}} {{
    set passing {{sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate* sg13g2_slgcp_* sg13g2_lgcp_*}}
    set block [ord::get_db_block]
    set pending {{}}
    foreach pad {{u_pad_clk u_pad_clk_brd}} {{
        lappend pending [[[$block findInst $pad] findITerm p2c] getNet]
    }}
    set seen [dict create]
    while {{[llength $pending]}} {{
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {{[dict exists $seen [$net getName]]}} {{
            continue
        }}
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {{
            set inst [$iterm getInst]
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            foreach edge {{rise fall}} {{
                puts $output [join [list slew [get_full_name $pin] $edge [get_property $pin slew_max_$edge]] \t]
            }}
            if {{[$iterm isOutputSignal]}} {{
                continue
            }}
            set master [[$inst getMaster] getName]
            foreach pattern $passing {{
                if {{[string match $pattern $master]}} {{
                    foreach output_term [$inst getITerms] {{
                        if {{[$output_term isOutputSignal] && [$output_term getNet] ne "NULL"}} {{
                            lappend pending [$output_term getNet]
                        }}
                    }}
                    break
                }}
            }}
        }}
    }}
    puts "clock network nets traced: [dict size $seen]"
}}
close $output
"""


def clock_path_slew_limit(mode):
    """The smallest set_max_transition -clock_path in the SDC files of a mode, or None."""
    limits = []
    pending = [f"constraints/{mode}.sdc"]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        with open(path) as handle:
            text = handle.read()
        pending += re.findall(r"^\s*source\s+(\S+)", text, re.MULTILINE)
        for line in text.splitlines():
            if line.lstrip().startswith("set_max_transition") and "-clock_path" in line:
                value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line)
                if value is None:
                    sys.exit(f"clock_report.py: cannot read '{line.strip()}' in {path}")
                limits.append(float(value.group(1)))
    return min(limits) if limits else None


def collect(database, corner, mode, spef, tree_slew, workdir):
    output = os.path.join(workdir, f"{mode}_{corner}.txt")
    script = os.path.join(workdir, f"{mode}_{corner}.tcl")
    with open(script, "w") as handle:
        handle.write(COLLECT.format(database=database, corner=corner, mode=mode, spef=spef or "",
                                    output=output, tree_slew=1 if tree_slew else 0))
    log = os.path.join(workdir, f"{mode}_{corner}.log")
    with open(log, "w") as handle:
        process = subprocess.Popen(["openroad", "-no_init", "-threads", "1", "-exit", script],
                                   stdout=handle, stderr=subprocess.STDOUT)
    return process, output, log


# =============================================================================
# Judgement
# =============================================================================
def judge(corner, mode, lines, limits, slew_limit):
    sinks = []
    slews = []
    failures = []
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "error":
            failures.append(f"{mode} {corner}: {' '.join(fields[1:])}")
        elif fields[0] == "sink":
            _, clock, pin, kind, arrival, slew = fields
            if not arrival or not slew:
                failures.append(f"{mode} {corner}: {pin} has no arrival")
                continue
            sinks.append((clock, pin, kind, float(arrival), float(slew)))
        elif fields[0] == "slew":
            if len(fields) < 4 or not fields[3]:
                failures.append(f"{mode} {corner}: no slew at {fields[1]}")
                continue
            slews.append((fields[1], fields[2], float(fields[3])))
        else:
            failures.append(f"{mode} {corner}: unread line '{line}'")

    registers = [sink for sink in sinks if sink[2] == "register"]
    srams = [sink for sink in sinks if sink[2] == "sram"]
    if not registers or not srams:
        failures.append(f"{mode} {corner}: {len(registers)} register and {len(srams)} SRAM clock pins found")
        return failures, {}

    latest = max(sinks, key=lambda sink: sink[3])
    earliest = min(sinks, key=lambda sink: sink[3])
    spread = latest[3] - earliest[3]
    median = statistics.median(sink[3] for sink in registers)
    summary = {"sinks": len(sinks), "srams": len(srams), "median_ns": round(median, 3),
               "insertion_ns": round(latest[3], 3), "earliest_ns": round(earliest[3], 3),
               "spread_ns": round(spread, 3)}

    print(f"{mode:5} {corner:4}  {'clock':8} {'sinks':>6} {'min':>7} {'median':>7} {'max':>7} {'slew':>7}")
    for clock in sorted({sink[0] for sink in sinks}):
        arrivals = [sink[3] for sink in sinks if sink[0] == clock]
        worst_slew = max(sink[4] for sink in sinks if sink[0] == clock)
        print(f"{'':10}  {clock:8} {len(arrivals):6} {min(arrivals):7.3f} {statistics.median(arrivals):7.3f} "
              f"{max(arrivals):7.3f} {worst_slew:7.3f}")
    arrivals = [sink[3] for sink in srams]
    print(f"{'':10}  {'SRAMs':8} {len(srams):6} {min(arrivals):7.3f} {statistics.median(arrivals):7.3f} "
          f"{max(arrivals):7.3f}")
    print(f"{'':10}  spread {spread:.3f} ns, from {earliest[1]} ({earliest[3]:.3f}) "
          f"to {latest[1]} ({latest[3]:.3f})")

    if latest[3] > limits.insertion:
        failures.append(f"{mode} {corner}: insertion {latest[3]:.3f} ns at {latest[1]}, limit {limits.insertion}")
    if spread > limits.spread:
        failures.append(f"{mode} {corner}: spread {spread:.3f} ns, limit {limits.spread}")
    for clock, pin, kind, arrival, slew in srams:
        if arrival < median - limits.sram_early:
            failures.append(f"{mode} {corner}: {pin} at {arrival:.3f} ns, over {limits.sram_early} ns "
                            f"ahead of the register median {median:.3f}")
    if slew_limit is not None:
        if not slews:
            failures.append(f"{mode} {corner}: no clock-tree pin slews read")
        over = [entry for entry in slews if entry[2] > slew_limit]
        worst = max(slews, key=lambda entry: entry[2]) if slews else None
        if worst:
            print(f"{'':10}  clock-tree slew {worst[2]:.3f} ns at {worst[0]} over {len(slews)} pin edges, "
                  f"limit {slew_limit}")
            summary["tree_slew_ns"] = round(worst[2], 3)
        for pin, edge, slew in over[:20]:
            failures.append(f"{mode} {corner}: {edge} slew {slew:.3f} ns at {pin}, limit {slew_limit}")
        if len(over) > 20:
            failures.append(f"{mode} {corner}: {len(over) - 20} more clock-tree slews over the limit")
    return failures, summary


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="clock insertion and spread at every corner and mode")
    parser.add_argument("database")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of a corner; without one a routed database is extracted")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--insertion", type=float, default=3.5, help="largest insertion delay (ns)")
    parser.add_argument("--spread", type=float, default=0.7, help="largest spread over all sinks (ns)")
    parser.add_argument("--sram-early", type=float, default=0.5,
                        help="how far an SRAM clock pin may lead the register median (ns)")
    parser.add_argument("--json", help="write the figures to this file")
    limits = parser.parse_args()

    if not os.path.isfile(limits.database):
        sys.exit(f"clock_report.py: {limits.database} not found")
    spefs = dict(entry.split("=", 1) for entry in limits.spef)

    failures = []
    figures = {}
    with tempfile.TemporaryDirectory(prefix="clock_report_") as workdir:
        runs = []
        for mode in limits.modes:
            slew_limit = clock_path_slew_limit(mode)
            for corner in limits.corners:
                process, output, log = collect(os.path.abspath(limits.database), corner, mode,
                                               spefs.get(corner), slew_limit is not None, workdir)
                runs.append((mode, corner, slew_limit, process, output, log))
        for mode, corner, slew_limit, process, output, log in runs:
            status = process.wait()
            if status != 0 or not os.path.isfile(output):
                with open(log) as handle:
                    tail = handle.read().splitlines()[-15:]
                print("\n".join(tail))
                failures.append(f"{mode} {corner}: OpenROAD stopped with status {status}")
                continue
            with open(output) as handle:
                lines = [line for line in handle.read().splitlines() if line.strip()]
            found, summary = judge(corner, mode, lines, limits, slew_limit)
            failures += found
            figures[f"{mode}_{corner}"] = summary

    if limits.json:
        with open(limits.json, "w") as handle:
            json.dump(figures, handle, indent=2)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"clock report: {'FAIL' if failures else 'PASS'}, limits {limits.insertion} ns insertion, "
          f"{limits.spread} ns spread")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
