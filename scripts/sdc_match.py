#!/usr/bin/env python3
# ============================================================================
# sdc_match.py   Uncertainty and derates of a final SDC against the level's
# ============================================================================
"""Compares the clock uncertainty and the timing derates of a hand-off SDC,
as the timer writes it, with those of the level's own constraints, which
tclsh evaluates with every other command left out. Prints one line a file
and exits 1 on any difference or on a line that it cannot read."""

import argparse
import fnmatch
import re
import subprocess
import sys
import tempfile

# Both files run in tclsh with these commands; each uncertainty or derate
# prints one line an object, and every other command does nothing.
STUBS = r"""
proc unknown {args} { return "" }
foreach command {get_clocks get_pins get_ports get_cells get_lib_cells get_nets} {
  proc $command {args} { return [lindex $args end] }
}
proc all_clocks {} { return "*" }
proc settings {kind words} {
  set flags {}
  set values {}
  set objects {}
  foreach word $words {
    if {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags [string range $word 1 end]
    } elseif {[string is double -strict $word] && ![llength $values]} {
      lappend values $word
    } else {
      lappend objects {*}$word
    }
  }
  if {[llength $values] != 1} {
    puts "UNREAD $kind $words"
    return
  }
  if {![llength $objects]} {
    set objects *
  }
  set value [format %.4f [lindex $values 0]]
  foreach object $objects {
    puts "$kind [lsort $flags] $value $object"
  }
}
proc set_clock_uncertainty {args} { settings uncertainty $args }
proc set_timing_derate {args} { settings derate $args }
"""


def records(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(STUBS)
        script.write(f"source {{{path}}}\n")
    result = subprocess.run(["tclsh", script.name], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL  sdc_match: {path} does not evaluate: {result.stderr.strip()[:300]}")
    found = set()
    for line in result.stdout.splitlines():
        if line.startswith("UNREAD"):
            sys.exit(f"FAIL  sdc_match: {path}: cannot read '{line[7:]}'")
        if line.startswith("derate "):
            found |= expand_derate(line)
        elif line.startswith("uncertainty "):
            found |= expand_uncertainty(line)
    return found


def split_record(line):
    match = re.fullmatch(r"(\w+) \{?([^}]*?)\}? (-?[\d.]+) (.+)", line)
    if not match:
        sys.exit(f"FAIL  sdc_match: cannot read record '{line}'")
    return match.group(1), match.group(2).split(), match.group(3), match.group(4)


def expand_uncertainty(line):
    kind, flags, value, name = split_record(line)
    checks = [flag for flag in flags if flag in ("setup", "hold")] or ["setup", "hold"]
    return {("uncertainty", check, name, value) for check in checks}


def expand_derate(line):
    """A derate without an edge or a type applies to both."""
    kind, flags, value, name = split_record(line)
    edges = [flag for flag in flags if flag in ("early", "late")] or ["early", "late"]
    types = [flag for flag in flags if flag in ("cell_delay", "net_delay", "cell_check")] or ["cell_delay", "net_delay"]
    return {("derate", edge, kind_of, name, value) for edge in edges for kind_of in types}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--final", nargs="+", required=True, help="SDC files as the timer wrote them")
    parser.add_argument("--constraints", required=True, help="the level's own constraints")
    args = parser.parse_args()

    wanted = records(args.constraints)
    if not wanted:
        sys.exit(f"FAIL  sdc_match: {args.constraints} sets no uncertainty and no derate")
    bad = False
    for path in args.final:
        found = records(path)
        # An object of the constraints may be a pattern, such as */NAME for a
        # library cell, which the timer writes resolved.
        def matches(have, want):
            return have[:-2] == want[:-2] and have[-1] == want[-1] and fnmatch.fnmatchcase(have[-2], want[-2])
        extra = sorted(have for have in found if not any(matches(have, want) for want in wanted))
        missing = sorted(want for want in wanted if not any(matches(have, want) for have in found))
        if extra or missing:
            bad = True
            print(f"FAIL  sdc_match {path}: {len(extra)} settings beyond {args.constraints}, "
                  f"{len(missing)} of its settings missing")
            for item in extra[:5]:
                print(f"      extra   {' '.join(str(part) for part in item)}")
            for item in missing[:5]:
                print(f"      missing {' '.join(str(part) for part in item)}")
        else:
            print(f"ok    sdc_match {path}: the {len(found)} uncertainty and derate settings of "
                  f"{args.constraints}")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
