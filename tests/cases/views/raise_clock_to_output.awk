# =============================================================================
# raise_clock_to_output.awk: ds_cmd_valid late clock-to-output plus 30 ps
# =============================================================================

# The late group of an output is its timing group without an sdf_cond, and
# every value of its cell_rise and cell_fall tables is raised. A copy in which
# nothing was raised is refused.
BEGIN { raise = 30 }

/^    pin\("/ { in_pin = ($0 ~ /^    pin\("ds_cmd_valid"\)/) }

in_pin && /^      timing\(\)/ { group = ""; late = 1 }
in_pin && /sdf_cond/ { late = 0 }
in_pin && /^        (cell_rise|cell_fall)\(/ { group = "delay" }
in_pin && /^        (rise_transition|fall_transition)\(/ { group = "" }

in_pin && late && group == "delay" && /^ values\(/ { rows = 1 }

rows {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+(\.[0-9]+)?/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.2f", substr(line, RSTART, RLENGTH) + raise)
        line = substr(line, RSTART + RLENGTH)
        raised++
    }
    $0 = out line
    if ($0 ~ /\);/) rows = 0
}

{ print }

END {
    if (!raised) {
        print "raise_clock_to_output.awk: no late clock-to-output value of ds_cmd_valid found" > "/dev/stderr"
        exit 1
    }
}
