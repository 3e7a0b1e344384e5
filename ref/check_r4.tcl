source [file join [file dirname [info script]] jmem_ref.tcl]

set jerk_zero 0
foreach arg $argv {
    switch -- $arg {
        -jerk-zero { set jerk_zero 1 }
        default {
            puts stderr "usage: tclsh check_r4.tcl ?-jerk-zero?"
            exit 2
        }
    }
}

# scale factors in N-body units (G = 1)
set lsb_x [expr {2.0 ** -30}]
set lsb_t [expr {2.0 ** -13}]
set lsb_v [expr {$lsb_x / $lsb_t}]
set lsb_a [expr {$lsb_x / ($lsb_t ** 2 * 2.0 ** 13)}]
set lsb_j [expr {$lsb_x / ($lsb_t ** 3 * 2.0 ** 16)}]

# Each particle moves relative to a centre that drifts at constant velocity,
# in the field of a softened point mass {mu eps} at that centre.
set phase 0.9
set tilt 0.4
set r3 1.3
set v3 [expr {sqrt(1.0 / $r3)}]
set typical {1 2 4 8 16 32 64 128 256 384 512 768 1024}
set close {1 2 3 4 6 8 12 16 20 24 28 32 40 48 56 64}
# name, order check required, {mu eps}, centre, drift, position, velocity, dt samples
set particles [list \
    "orbit r=1" 1 {1.0 0.0} {0 0 0} {0 0 0} {1.0 0.0 0.0} {0.0 1.0 0.0} $typical \
    "orbit r=1/4" 1 {1.0 0.0} {0 0 0} {0 0 0} {0.25 0.0 0.0} {0.0 2.0 0.0} $typical \
    "inclined orbit" 0 {1.0 0.0} {0 0 0} {0 0 0} \
        [list [expr {$r3 * cos($phase)}] [expr {$r3 * sin($phase) * cos($tilt)}] [expr {$r3 * sin($phase) * sin($tilt)}]] \
        [list [expr {-$v3 * sin($phase)}] [expr {$v3 * cos($phase) * cos($tilt)}] [expr {$v3 * cos($phase) * sin($tilt)}]] \
        $typical \
    "eccentric orbit" 0 {1.0 0.0} {0 0 0} {0 0 0} {0.6 0.3 0.1} {-0.4 0.9 0.2} $typical \
    "encounter pericentre" 1 {2.5e-4 0.0} {0.5 -0.3 0.2} {0.3 0.1 -0.2} {0.004 0.0 0.0} {0.0 0.35355339 0.0} $close \
    "encounter approach" 0 {2.5e-4 0.0} {-1.2 0.4 0.7} {-0.1 0.25 0.05} {0.006 0.004 -0.002} {-0.2 -0.15 0.05} $close \
    "plummer core" 0 {1.0 1.0} {0 0 0} {0 0 0} {0.0015 -0.001 0.0008} {0.04 0.03 -0.02} $typical \
]

proc field_accel {mu eps r} {
    lassign $r x y z
    set s [expr {$x * $x + $y * $y + $z * $z + $eps * $eps}]
    set k [expr {-$mu / ($s * sqrt($s))}]
    list [expr {$k * $x}] [expr {$k * $y}] [expr {$k * $z}]
}

proc field_jerk {mu eps r v} {
    lassign $r x y z
    lassign $v vx vy vz
    set s [expr {$x * $x + $y * $y + $z * $z + $eps * $eps}]
    set rv [expr {$x * $vx + $y * $vy + $z * $vz}]
    set k [expr {-$mu / ($s * sqrt($s))}]
    set m [expr {3.0 * $mu * $rv / ($s * $s * sqrt($s))}]
    list [expr {$k * $vx + $m * $x}] [expr {$k * $vy + $m * $y}] [expr {$k * $vz + $m * $z}]
}

proc axpy {a x y} {
    lmap p $x q $y { expr {$q + $a * $p} }
}

# classical fourth-order Runge-Kutta, sampled at integer multiples of lsb_t
proc integrate {mu eps r v samples steps} {
    set h [expr {$::lsb_t / $steps}]
    set t_index 0
    set result [dict create]
    foreach target $samples {
        while {$t_index < $target * $steps} {
            set a1 [field_accel $mu $eps $r]
            set r2 [axpy [expr {$h / 2}] $v $r]
            set v2 [axpy [expr {$h / 2}] $a1 $v]
            set a2 [field_accel $mu $eps $r2]
            set r3 [axpy [expr {$h / 2}] $v2 $r]
            set v3 [axpy [expr {$h / 2}] $a2 $v]
            set a3 [field_accel $mu $eps $r3]
            set r4 [axpy $h $v3 $r]
            set v4 [axpy $h $a3 $v]
            set a4 [field_accel $mu $eps $r4]
            set r [lmap x $r p1 $v p2 $v2 p3 $v3 p4 $v4 {
                expr {$x + $h / 6.0 * ($p1 + 2.0 * $p2 + 2.0 * $p3 + $p4)}
            }]
            set v [lmap x $v p1 $a1 p2 $a2 p3 $a3 p4 $a4 {
                expr {$x + $h / 6.0 * ($p1 + 2.0 * $p2 + 2.0 * $p3 + $p4)}
            }]
            incr t_index
        }
        dict set result $target $r
    }
    return $result
}

proc norm {vector} {
    set sum 0.0
    foreach x $vector {
        set sum [expr {$sum + $x * $x}]
    }
    expr {sqrt($sum)}
}

proc slope {points} {
    set n [llength $points]
    set sx 0.0
    set sy 0.0
    set sxx 0.0
    set sxy 0.0
    foreach point $points {
        lassign $point dt error
        set x [expr {log($dt)}]
        set y [expr {log($error)}]
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set sxx [expr {$sxx + $x * $x}]
        set sxy [expr {$sxy + $x * $y}]
    }
    expr {($n * $sxy - $sx * $sy) / ($n * $sxx - $sx * $sx)}
}

proc predict_lsb {fields dt} {
    set prediction [jmem::predict [jmem::record_pack $fields] $dt]
    lmap axis {0 1 2} { dict get $prediction x$axis }
}

puts [format "scale: x %g, t %g, v %g, a %g, j %g (N-body units per LSB)" \
    $lsb_x $lsb_t $lsb_v $lsb_a $lsb_j]
if {$jerk_zero} {
    puts "jerk is truncated to zero in every stored record"
}

set failures {}
foreach {name order_required potential centre drift r0 v0 samples} $particles {
    lassign $potential mu eps
    set a0 [field_accel $mu $eps $r0]
    set j0 [field_jerk $mu $eps $r0 $v0]

    # quantized record, t0 = 0 and blk_time = dt
    set fields [dict create mass 0 t0 0]
    set taylor_terms {}
    foreach axis {0 1 2} c $centre d $drift x $r0 v $v0 a $a0 j $j0 {
        set x_true [expr {($c + $x) / $lsb_x}]
        set v_true [expr {($d + $v) / $lsb_v}]
        set a_true [expr {$a / $lsb_a}]
        set j_true [expr {$j / $lsb_j}]
        dict set fields x$axis [expr {round($x_true)}]
        dict set fields v$axis [expr {round($v_true)}]
        dict set fields a$axis [jmem::acc_encode $a_true]
        dict set fields j$axis [jmem::jerk_encode $j_true]
        lappend taylor_terms [list $x_true $v_true $a_true $j_true \
            [dict get $fields x$axis] [dict get $fields v$axis] \
            [jmem::acc_value [dict get $fields a$axis]] [jmem::jerk_value [dict get $fields j$axis]]]
    }
    set stored $fields
    set no_jerk $fields
    set no_acc_jerk $fields
    foreach axis {0 1 2} {
        dict set no_jerk j$axis 0
        dict set no_acc_jerk j$axis 0
        dict set no_acc_jerk a$axis 0
        if {$jerk_zero} {
            dict set stored j$axis 0
        }
    }

    # true motion, checked against half the step
    set reach [expr {sqrt([norm $r0] ** 2 + $eps ** 2)}]
    set omega [expr {max(sqrt($mu / $reach ** 3), [norm $v0] / $reach)}]
    set steps [expr {int(ceil($omega * $lsb_t / 2.0e-4))}]
    set motion [integrate $mu $eps $r0 $v0 $samples $steps]
    set check [integrate $mu $eps $r0 $v0 $samples [expr {2 * $steps}]]
    set converged 0.0
    foreach dt $samples {
        set diff [lmap p [dict get $motion $dt] q [dict get $check $dt] { expr {($p - $q) / $lsb_x} }]
        set converged [expr {max($converged, [norm $diff])}]
    }
    if {$converged > 0.05} {
        lappend failures "$name: integration not converged ([format %.3f $converged] LSB)"
    }

    puts ""
    puts [format "%s: omega %.4g, %d steps per LSB of time, integration converged to %.4f LSB" \
        $name $omega $steps $converged]
    puts [format "  %5s %9s %12s %12s %12s %12s %12s" dt omega*dt truncation floor bound error "no jerk"]

    set region {}
    set region_no_jerk {}
    set over_bound {}
    set rows {}
    foreach dt $samples {
        lassign [jmem::time_terms $dt 0] d1 d2 d3
        set tdt [expr {$dt * $lsb_t}]
        set true_pos [lmap c $centre d $drift r [dict get $motion $dt] {
            expr {($c + $d * $tdt + $r) / $lsb_x}
        }]
        set predicted [predict_lsb $stored $dt]
        set predicted_no_jerk [predict_lsb $no_jerk $dt]

        # The bound adds every field's rounding, the floor of d2 at odd dt, the
        # error of 21846/65536 against 1/3 and one LSB per floored term.
        set taylor {}
        set bound 3.0
        foreach term $taylor_terms {
            lassign $term x v a j xq vq aq jq
            set jerk_term [expr {abs($jq) * $d3 / 2.0 ** 16}]
            lappend taylor [expr {$x + $v * $dt + $a * $dt * $dt / 2.0 / 2.0 ** 13 + $j * $dt ** 3 / 6.0 / 2.0 ** 16}]
            set bound [expr {$bound + abs($xq - $x) + abs($vq - $v) * $dt
                + abs($aq - $a) * $dt * $dt / 2.0 / 2.0 ** 13 + abs($aq) * ($dt % 2) / 2.0 ** 14
                + abs($jq - $j) * $dt ** 3 / 6.0 / 2.0 ** 16 + 4.0e-5 * $jerk_term + 1.0}]
        }
        set truncation [norm [lmap p $taylor q $true_pos { expr {$p - $q} }]]
        set floor [norm [lmap p $predicted q $taylor { expr {$p - $q} }]]
        set error [norm [lmap p $predicted q $true_pos { expr {$p - $q} }]]
        set error_no_jerk [norm [lmap p $predicted_no_jerk q $true_pos { expr {$p - $q} }]]
        puts [format "  %5d %9.4f %12.4g %12.4g %12.4g %12.4g %12.4g" \
            $dt [expr {$omega * $tdt}] $truncation $floor $bound $error $error_no_jerk]

        lappend rows [list $dt $error $error_no_jerk]
        if {$floor > $bound} {
            lappend over_bound $dt
        }
        if {$truncation >= 16.0 && $truncation >= 8.0 * $floor} {
            lappend region [list $dt $error]
            lappend region_no_jerk [list $dt $error_no_jerk]
        }
    }

    if {[llength $over_bound]} {
        lappend failures "$name: floor above its quantization bound at dt [join $over_bound {, }]"
    }

    # order of the prediction error where truncation dominates
    if {[llength $region] >= 3} {
        set order [slope $region]
        set order_no_jerk [slope $region_no_jerk]
        puts [format "  dt %d to %d: error order %.2f, without jerk %.2f" \
            [lindex $region 0 0] [lindex $region end 0] $order $order_no_jerk]
        if {$order < 3.6 || $order > 4.4} {
            lappend failures "$name: error order [format %.2f $order], expected 4"
        }
        if {$order_no_jerk < 2.5 || $order_no_jerk > 3.5} {
            lappend failures "$name: order without jerk [format %.2f $order_no_jerk], expected 3"
        }
    } elseif {$order_required} {
        lappend failures "$name: fewer than 3 points where truncation dominates"
    } else {
        puts "  the floor stays above the truncation error at every dt"
    }

    # The jerk term is weighed where truncation starts to dominate, or at the
    # last dt when the floor dominates throughout. Beyond that the fourth-order
    # truncation error grows over the jerk term and the ratio tends to 4/(omega*dt).
    if {[llength $region]} {
        lassign [lindex $region 0] dt_gain error_gain
        set error_gain_no_jerk [lindex $region_no_jerk 0 1]
    } else {
        lassign [lindex $rows end] dt_gain error_gain error_gain_no_jerk
    }
    set gain [expr {$error_gain_no_jerk / $error_gain}]
    puts [format "  dt %d: without jerk the error is %.1f times larger" $dt_gain $gain]
    if {$name ne "plummer core" && $gain < 4.0} {
        lappend failures "$name: jerk term lowers the error only [format %.1f $gain] times"
    }

    # small values must survive the encoding and act on the prediction
    if {$name eq "plummer core"} {
        set codes {}
        foreach axis {0 1 2} {
            set a_code [dict get $stored a$axis]
            set j_code [dict get $stored j$axis]
            lappend codes [format "a%d mant %d exp %d, j%d mant %d exp %d" \
                $axis [jmem::signed [jmem::bits $a_code 0 10] 10] [jmem::bits $a_code 10 4] \
                $axis [jmem::signed [jmem::bits $j_code 0 5] 5] [jmem::bits $j_code 5 3]]
            if {[jmem::acc_value $a_code] == 0 || [jmem::jerk_value $j_code] == 0} {
                lappend failures "$name: axis $axis stores a zero acceleration or jerk"
            }
        }
        puts "  stored: [join $codes {; }]"
        set dt [lindex $samples end]
        set true_pos [lmap c $centre d $drift r [dict get $motion $dt] {
            expr {($c + $d * $dt * $lsb_t + $r) / $lsb_x}
        }]
        set error [norm [lmap p [predict_lsb $stored $dt] q $true_pos { expr {$p - $q} }]]
        set flushed_jerk [norm [lmap p [predict_lsb $no_jerk $dt] q $true_pos { expr {$p - $q} }]]
        set flushed_both [norm [lmap p [predict_lsb $no_acc_jerk $dt] q $true_pos { expr {$p - $q} }]]
        puts [format "  dt %d: error %.4g LSB, jerk flushed %.4g LSB, acceleration and jerk flushed %.4g LSB" \
            $dt $error $flushed_jerk $flushed_both]
        if {$flushed_jerk < 4.0 * $error || $flushed_both < 4.0 * $error} {
            lappend failures "$name: small acceleration and jerk do not act on the prediction"
        }
    }
}

puts ""
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "R4 CHECK FAIL ([llength $failures])"
    exit 1
}
puts "R4 CHECK PASS"
