set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $::env(LANE_LEF)
read_def $::env(ABSTRACT_DEF)

# bond pad pins
# The layout gives each signal port one pin on Metal5, for the router's checker, on the bond pad or on
# the strip of the pad cell's pin that the bond pad abuts. The wire is bonded on TopMetal2, so the
# abstract adds the whole bond pad on that layer. A pin away from its bond pad stops the script.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set top_metal [[ord::get_db_tech] findLayer TopMetal2]
set bond_pads 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set outlines {}
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
            set box [[$iterm getInst] getBBox]
            lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $outlines] != 1} {
        error "[$port getName] has [llength $outlines] bond pads"
    }
    lassign [lindex $outlines 0] x0 y0 x1 y1
    set pins [$port getBPins]
    if {[llength $pins] != 1} {
        error "[$port getName] has [llength $pins] pins"
    }
    set pin [lindex $pins 0]
    set on_pad 0
    foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $metal5 && [$box xMin] <= $x1 && [$box xMax] >= $x0 \
                && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
            set on_pad 1
        }
    }
    if {!$on_pad} {
        error "pin of [$port getName] is away from its bond pad at [lindex $outlines 0]"
    }
    odb::dbBox_create $pin $top_metal $x0 $y0 $x1 $y1
    incr bond_pads
}
puts "abstract: $bond_pads signal pins on their bond pads"

write_abstract_lef $::env(ABSTRACT_LEF)
