package require Tcl 8.6
package provide jmem_ref 1.0

namespace eval jmem {
    variable record_width 256
    variable ret_width 179
    variable pred_width 190
    variable table_entries 8

    # record field positions {lsb width}
    variable field_layout {
        x0 {0 34} x1 {34 34} x2 {68 34}
        v0 {102 22} v1 {124 22} v2 {146 22}
        a0 {168 14} a1 {182 14} a2 {196 14}
        j0 {210 8} j1 {218 8} j2 {226 8}
        mass {234 11} t0 {245 11}
    }
}

# bit fields

proc jmem::bits {value lsb width} {
    expr {($value >> $lsb) & ((1 << $width) - 1)}
}

proc jmem::signed {value width} {
    set value [expr {$value & ((1 << $width) - 1)}]
    if {$value >> ($width - 1)} {
        set value [expr {$value - (1 << $width)}]
    }
    return $value
}

proc jmem::unsigned {value width} {
    expr {$value & ((1 << $width) - 1)}
}

# record

proc jmem::record_unpack {record} {
    variable field_layout
    set fields [dict create]
    dict for {name place} $field_layout {
        lassign $place lsb width
        set raw [bits $record $lsb $width]
        if {[string match {[xv]?} $name]} {
            set raw [signed $raw $width]
        }
        dict set fields $name $raw
    }
    return $fields
}

# fields are signed for x and v, raw codes for a, j and mass
proc jmem::record_pack {fields} {
    variable field_layout
    set record 0
    dict for {name place} $field_layout {
        lassign $place lsb width
        set raw [unsigned [dict get $fields $name] $width]
        set record [expr {$record | ($raw << $lsb)}]
    }
    return $record
}

# short floating point

proc jmem::acc_field {mant exp} {
    if {$mant < -512 || $mant > 511 || $exp < 0 || $exp > 15} {
        error "acceleration mantissa $mant or exponent $exp out of range"
    }
    expr {($exp << 10) | ($mant & 0x3ff)}
}

proc jmem::jerk_field {mant exp} {
    if {$mant < -16 || $mant > 15 || $exp < 0 || $exp > 7} {
        error "jerk mantissa $mant or exponent $exp out of range"
    }
    expr {($exp << 5) | ($mant & 0x1f)}
}

proc jmem::mass_field {mant exp} {
    if {$mant < 0 || $mant > 127 || $exp < 0 || $exp > 15} {
        error "mass mantissa $mant or exponent $exp out of range"
    }
    expr {($exp << 7) | $mant}
}

proc jmem::acc_value {field} {
    set mant [signed [bits $field 0 10] 10]
    set exp [bits $field 10 4]
    expr {$mant * (1 << $exp)}
}

proc jmem::jerk_value {field} {
    set mant [signed [bits $field 0 5] 5]
    set exp [bits $field 5 3]
    expr {$mant * (1 << (2 * $exp))}
}

proc jmem::mass_value {field} {
    expr {[bits $field 0 7] << [bits $field 7 4]}
}

# Host-side encoding, not part of the bit-exact contract. The value is given
# in LSB of the field and rounded to nearest, ties away from zero, with the
# smallest exponent that holds the mantissa. Values beyond range saturate.
proc jmem::float_encode {value mant_bits exp_max base_log2} {
    set low [expr {-(1 << ($mant_bits - 1))}]
    set high [expr {(1 << ($mant_bits - 1)) - 1}]
    for {set exp 0} {$exp <= $exp_max} {incr exp} {
        set scaled [expr {double($value) / (2.0 ** ($base_log2 * $exp))}]
        set mant [expr {$scaled < 0 ? -round(-$scaled) : round($scaled)}]
        if {$mant >= $low && $mant <= $high} {
            return [list $mant $exp]
        }
    }
    list [expr {$value < 0 ? $low : $high}] $exp_max
}

proc jmem::acc_encode {value} {
    acc_field {*}[float_encode $value 10 15 1]
}

proc jmem::jerk_encode {value} {
    jerk_field {*}[float_encode $value 5 7 2]
}

# predictor

proc jmem::time_terms {blk_time t0} {
    set dt [expr {($blk_time - $t0) & 0x7ff}]
    set d2 [expr {($dt * $dt) >> 1}]
    set d3 [expr {($d2 * $dt * 21846) >> 16}]
    list $dt $d2 $d3
}

# >> on Tcl integers is a floor division by a power of two for every sign and width
proc jmem::predict {record blk_time} {
    set fields [record_unpack $record]
    lassign [time_terms $blk_time [dict get $fields t0]] d1 d2 d3
    set result [dict create dt $d1 d2 $d2 d3 $d3 mass [dict get $fields mass]]
    foreach axis {0 1 2} {
        set x [dict get $fields x$axis]
        set v [dict get $fields v$axis]
        set a [acc_value [dict get $fields a$axis]]
        set j [jerk_value [dict get $fields j$axis]]
        set xp [expr {$x + $v * $d1 + (($a * $d2) >> 13) + (($j * $d3) >> 16)}]
        set vp [expr {$v + (($a * $d1) >> 13) + (($j * $d2) >> 16)}]
        dict set result x$axis [signed $xp 34]
        dict set result v$axis [signed $vp 22]
    }
    return $result
}

proc jmem::ret_data {record blk_time} {
    set prediction [predict $record $blk_time]
    set word 0
    set lsb 0
    foreach {name width} {x0 34 x1 34 x2 34 v0 22 v1 22 v2 22 mass 11} {
        set raw [unsigned [dict get $prediction $name] $width]
        set word [expr {$word | ($raw << $lsb)}]
        incr lsb $width
    }
    return $word
}

proc jmem::pred_word {record blk_time index} {
    expr {[ret_data $record $blk_time] | ([unsigned $index 11] << 179)}
}

# bank mapping

proc jmem::bank_of {index} {
    set bank [expr {($index >> 10) & 1}]
    for {set k 0} {$k < 10} {incr k 2} {
        set bank [expr {$bank ^ (($index >> $k) & 3)}]
    }
    return $bank
}

proc jmem::addr_of {index} {
    expr {($index >> 2) & 0x1ff}
}

proc jmem::index_of {bank addr} {
    set low [expr {$bank ^ (($addr >> 8) & 1)}]
    for {set k 0} {$k < 8} {incr k 2} {
        set low [expr {$low ^ (($addr >> $k) & 3)}]
    }
    expr {($addr << 2) | $low}
}

# list memory

proc jmem::list_entry {index} {
    expr {$index & 0x7ff}
}

proc jmem::list_word {lower {upper {}}} {
    if {$upper eq {}} {
        return [expr {(1 << 31) | [list_entry $lower]}]
    }
    expr {([list_entry $upper] << 16) | [list_entry $lower]}
}

proc jmem::list_place {entry} {
    list [expr {($entry >> 1) & 1}] [expr {($entry >> 2) & 0x1ff}] [expr {$entry & 1}]
}

proc jmem::list_new {} {
    dict create ptr 0 entries [dict create]
}

proc jmem::list_set_ptr {stateVar ptr} {
    upvar 1 $stateVar state
    dict set state ptr [expr {$ptr & 0x7ff}]
}

# Only bits [10:0] of a half word carry the index, so the model keeps those.
proc jmem::list_load {stateVar word} {
    upvar 1 $stateVar state
    set ptr [dict get $state ptr]
    dict set state entries $ptr [bits $word 0 11]
    if {[bits $word 31 1]} {
        dict set state ptr [expr {($ptr + 1) & 0x7ff}]
        return
    }
    dict set state entries [expr {($ptr + 1) & 0x7ff}] [bits $word 16 11]
    dict set state ptr [expr {($ptr + 2) & 0x7ff}]
}

proc jmem::list_read {state entry} {
    dict get $state entries [expr {$entry & 0x7ff}]
}

# ordering rules
#
# A read returns the last record written for its index. A record is pending
# from the cycle it sits in the rec_in register until its write acknowledge
# reaches the table, and every check of that index in between is held.
# Records of one index are written in acceptance order, so the pending
# records form a queue and each acknowledge retires the oldest one.

proc jmem::order_new {{initial {}}} {
    variable table_entries
    dict create written [dict create] pending [dict create] count 0 \
        limit $table_entries initial $initial
}

proc jmem::order_accept {stateVar index record} {
    upvar 1 $stateVar state
    if {[dict get $state count] >= [dict get $state limit]} {
        error "record for $index accepted with the table full"
    }
    set queue {}
    if {[dict exists $state pending $index]} {
        set queue [dict get $state pending $index]
    }
    dict set state pending $index [linsert $queue end $record]
    dict incr state count
}

proc jmem::order_ack {stateVar index} {
    upvar 1 $stateVar state
    set queue {}
    if {[dict exists $state pending $index]} {
        set queue [dict get $state pending $index]
    }
    if {[llength $queue] == 0} {
        error "write acknowledge for $index with no pending record"
    }
    dict set state written $index [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[llength $queue]} {
        dict set state pending $index $queue
    } else {
        dict unset state pending $index
    }
    dict incr state count -1
}

proc jmem::order_written {state index} {
    if {[dict exists $state written $index]} {
        return [dict get $state written $index]
    }
    set initial [dict get $state initial]
    if {$initial eq {}} {
        return old
    }
    lindex $initial $index
}

proc jmem::order_check {state index} {
    if {[dict exists $state pending $index]} {
        return hold
    }
    list issue [order_written $state $index]
}

# Cycle-stamped events {cycle kind index ?record?}. A handshake in cycle c puts
# the record in rec_in in cycle c+1, so a check in the handshake cycle still
# returns the old record. Within one cycle accepts apply first, then
# acknowledges, then checks. An entry acknowledged in the check's own cycle
# no longer holds it, because its write is already in the SRAM.
proc jmem::order_run {events {initial {}}} {
    set rank {accept 0 ack 1 check 2}
    set timed {}
    foreach event $events {
        lassign $event cycle kind index record
        if {$kind eq "handshake"} {
            set kind accept
            incr cycle
        }
        if {![dict exists $rank $kind]} {
            error "unknown ordering event $kind"
        }
        lappend timed [list $cycle [dict get $rank $kind] [llength $timed] $kind $index $record]
    }
    set state [order_new $initial]
    set results {}
    foreach event [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $timed]]] {
        lassign $event cycle - - kind index record
        switch -- $kind {
            accept { order_accept state $index $record }
            ack { order_ack state $index }
            check { lappend results [list $cycle $index {*}[order_check $state $index]] }
        }
    }
    return $results
}

# self-test

proc jmem::selftest {args} {
    set base {
        x0 100 x1 -7 x2 0 v0 3 v1 -1 v2 0 a0 0 a1 0 a2 0
        j0 0 j1 0 j2 0 mass 0 t0 0
    }
    set edge [record_pack [dict replace $base x2 8589934591 v2 1]]
    set cases [list \
        d3@1024 {lindex [time_terms 1024 0] 2} 178962432 \
        d3@3 {lindex [time_terms 3 0] 2} 4 \
        dt@wrap {lindex [time_terms 5 2040] 0} 13 \
        d2@2047 {lindex [time_terms 2047 0] 1} 2095104 \
        a_int@max {acc_value [acc_field 511 15]} 16744448 \
        a_int@min {acc_value [acc_field -512 15]} -16777216 \
        j_int@max {jerk_value [jerk_field 15 7]} 245760 \
        j_int@min {jerk_value [jerk_field -16 7]} -262144 \
        mass {mass_value [mass_field 127 15]} 4161536 \
        xp@acc {dict get [predict [record_pack [dict replace $base a0 [acc_field 1 13]]] 10] x0} 180 \
        vp@acc {dict get [predict [record_pack [dict replace $base a0 [acc_field 1 13]]] 10] v0} 13 \
        vp@floor {dict get [predict [record_pack [dict replace $base a1 [acc_field -1 0]]] 1] v1} -2 \
        xp@jerk {dict get [predict [record_pack [dict replace $base j2 [jerk_field 1 0] x2 0 v2 0]] 1024] x2} 2730 \
        xp@wrap {dict get [predict $edge 1] x2} -8589934592 \
        bank@2047 {bank_of 2047} 2 \
        bank@1024 {bank_of 1024} 1 \
        index@b2a511 {index_of 2 511} 2047 \
        list@odd {list_place 2047} {1 511 1} \
        list@absent {list_word 5} 2147483653 \
        order@handshake {order_run {{10 handshake 37 new} {10 check 37} {11 check 37} {14 ack 37} {14 check 37}}} \
            {{10 37 issue old} {11 37 hold} {14 37 issue new}} \
        order@queue {order_run {{1 handshake 5 r1} {2 handshake 5 r2} {3 handshake 6 r3} {3 check 5} {4 check 6}
            {6 ack 5} {6 check 5} {7 ack 6} {7 check 6} {8 ack 5} {8 check 5}}} \
            {{3 5 hold} {4 6 hold} {6 5 hold} {7 6 issue r3} {8 5 issue r2}} \
    ]
    foreach {name body expected} $cases {
        set results($name) [list $body $expected]
    }
    foreach override $args {
        lassign [split $override =] name value
        if {![info exists results($name)]} {
            error "no self-test case $name"
        }
        lset results($name) 1 $value
    }

    set failed 0
    foreach {name body -} $cases {
        lassign $results($name) body expected
        set got [eval $body]
        if {$got ne $expected} {
            puts "FAIL $name: got {$got}, expected {$expected}"
            incr failed
        } else {
            puts "ok   $name = $got"
        }
    }

    # mapping round trip and list loads
    for {set index 0} {$index < 2048} {incr index} {
        if {[index_of [bank_of $index] [addr_of $index]] != $index} {
            puts "FAIL mapping round trip at $index"
            incr failed
        }
    }
    set lists [list_new]
    list_set_ptr lists 2047
    list_load lists [list_word 11 12]
    list_load lists [list_word 13]
    list_load lists [list_word 14 15]
    set got [list [list_read $lists 2047] [list_read $lists 0] [list_read $lists 1] [list_read $lists 2] [dict get $lists ptr]]
    if {$got ne {11 12 13 14 4}} {
        puts "FAIL list load sequence: got {$got}"
        incr failed
    }

    if {$failed} {
        puts "SELFTEST FAIL ($failed)"
        return 1
    }
    puts "SELFTEST PASS"
    return 0
}

if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    if {[lindex $::argv 0] ne "selftest"} {
        puts stderr "usage: tclsh jmem_ref.tcl selftest ?name=expected ...?"
        exit 2
    }
    exit [jmem::selftest {*}[lrange $::argv 1 end]]
}
