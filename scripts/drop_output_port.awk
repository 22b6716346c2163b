# ----------------------------------------------------------------------
# drop_output_port.awk  Turn a top-level output into an inner wire
# ----------------------------------------------------------------------
# awk -v port=NAME -f drop_output_port.awk NETLIST.v > OUT.v
# The netlist is expected as the router writes it, one port a line.

/^module / {
    in_header = 1
}

in_header && $0 ~ "^[ \t]*" port "[ \t]*,[ \t]*$" {
    listed++
    next
}

in_header && $0 ~ "^[ \t]*" port "[ \t]*\\);[ \t]*$" {
    sub(",[ \t]*$", ");", held)
    in_header = 0
    listed++
    next
}

in_header && /\);[ \t]*$/ {
    in_header = 0
}

$1 == "output" && $NF == port ";" {
    sub("output", "wire")
    declared++
}

{
    if (holding)
        print held
    held = $0
    holding = 1
}

END {
    if (holding)
        print held
    if (listed != 1 || declared != 1) {
        print "drop_output_port: " port " listed " listed + 0 " and declared " declared + 0 " times" > "/dev/stderr"
        exit 1
    }
}
