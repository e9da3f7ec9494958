# host_out_ready loses 12 ps of setup to paths that the view leaves out: the full slack falls, the modelled one stays
BEGIN {
    FS = ","
    OFS = ","
}
$2 == "host_out_ready" && $3 ~ /^-?[0-9.]+$/ {
    $3 = sprintf("%.6f", $3 - 12)
}
{
    print
}
