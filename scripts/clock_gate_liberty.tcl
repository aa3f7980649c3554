# Clock-gate Liberty for OpenSTA

# Write a scratch copy of a sequential library with the clock gates' GCLK
# fall condition dropped, and return its path. OpenSTA passes no clock edge
# through an ICG whose ENA or SE is held at 1 (scan_en in shift) while that
# arc keeps its condition, so the gated registers would go unclocked.
proc clock_gate_liberty {file folder} {
    set name [file tail $file]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
    if {$count == 0} { error "no clock-gate condition found in $name" }
    file mkdir $folder
    set scratch $folder/$name.[pid]
    set handle [open $scratch w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $scratch $folder/$name
    return $folder/$name
}
