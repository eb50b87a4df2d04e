# Pins by interface and edge, each interface kept together and in bit order

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[[$block getDieArea] dx] / $dbu}]
set die_height [expr {[[$block getDieArea] dy] / $dbu}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $dbu}]
set core_top [expr {[[$block getCoreArea] yMax] / $dbu}]
set macro_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / $dbu}]
set middle [expr {$die_width / 2}]

# Symbol input: west edge, between the macro rows
set sym_pins [concat sym_valid sym_ready sym_first [bus_bits sym_data 64]]
set sym_low [expr {$core_bottom + $macro_height + 4}]
set sym_high [expr {$core_top - $macro_height - 4}]
set_io_pin_constraint -pin_names $sym_pins -region left:$sym_low-$sym_high
set_io_pin_constraint -pin_names $sym_pins -group -order

# Sample output: east edge, lower half, below the outgoing buffer's stack in the north-east corner
set smp_pins [concat smp_valid smp_ready [bus_bits smp_data 32]]
set smp_low [expr {$core_bottom + 4}]
set smp_high [expr {min($die_height / 2 - 2, $core_top - 2 * $macro_height - 4)}]
set_io_pin_constraint -pin_names $smp_pins -region right:$smp_low-$smp_high
set_io_pin_constraint -pin_names $smp_pins -group -order

# AHB-Lite: north edge, west half
set ahb_pins [concat ahb_hsel [bus_bits ahb_haddr 16] [bus_bits ahb_htrans 2] ahb_hwrite [bus_bits ahb_hsize 3] \
    ahb_hready ahb_hreadyout ahb_hresp [bus_bits ahb_hwdata 32] [bus_bits ahb_hrdata 32]]
set_io_pin_constraint -pin_names $ahb_pins -region top:4-[expr {$middle - 12}]
set_io_pin_constraint -pin_names $ahb_pins -group -order

# Clocks and resets: north edge, centre
set clock_pins {hclk hresetn clk rst_n}
set_io_pin_constraint -pin_names $clock_pins -region top:[expr {$middle - 8}]-[expr {$middle + 8}]
set_io_pin_constraint -pin_names $clock_pins -group -order

# Test: north edge, east half
set test_pins [concat test_mode scan_en [bus_bits scan_in 17] [bus_bits scan_out 17]]
set_io_pin_constraint -pin_names $test_pins -region top:[expr {$middle + 12}]-[expr {$die_width - 4}]
set_io_pin_constraint -pin_names $test_pins -group -order

# A layout that must keep another's pins (PIN_PLACEMENT, a pin file as the hand-off views write it) puts
# every signal pin on that file's shape; the I/O placer would place them by this netlist.
if {$::env(PIN_PLACEMENT) eq ""} {
    place_pins -hor_layers M4 -ver_layers M5 -min_distance $::env(PIN_MIN_DISTANCE) -corner_avoidance 4
} else {
    set file [open $::env(PIN_PLACEMENT)]
    set placed 0
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
            continue
        }
        lassign [split $line ,] name direction use layer edge x y width height
        if {$use ne "signal"} {
            continue
        }
        if {[$block findBTerm $name] eq "NULL"} {
            error "$::env(PIN_PLACEMENT): the design has no pin $name"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $file
    set signals [llength [lmap bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set bterm
    }]]
    if {$placed != $signals} {
        error "$::env(PIN_PLACEMENT) places $placed of the design's $signals signal pins"
    }
}

# Fixed, so that the flow's later pin placement leaves them where they are
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
