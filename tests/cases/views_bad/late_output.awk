# out_valid leaves 25 ps later: every delay of its clock-to-output arcs grows by 25 ps
/^    pin\("out_valid"\)/ {
    pin = 1
}
pin && /^    }$/ {
    pin = 0
}
pin && /cell_(rise|fall)\(/ {
    table = 1
}
pin && table && /^        }$/ {
    table = 0
}
pin && table && /"/ {
    done = ""
    rest = $0
    while (match(rest, /[0-9]+(\.[0-9]+)?/)) {
        done = done substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + 25)
        rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = done rest
}
{
    print
}
