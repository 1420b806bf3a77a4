set kit_nldm [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms/asap7/lib/NLDM]
set kit_srams {fakeram7_64x256 fakeram_256x128 fakeram_256x64}

# The platform ships SIMPLE_RVT_FF twice, under two dates, so each family is read by the date
# that the platform's own library lists use, and every cell is read once.
set kit_families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# ASAP7 cells in L, R and SL flavours and the SRAMs, at the slow (SS) or fast (FF) corner
proc read_kit_libraries {corner} {
    global kit_nldm kit_families kit_srams
    set kit [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt {L R SL} {
        dict for {family date} $kit_families {
            set found [glob -nocomplain $kit_nldm/asap7sc7p5t_${family}_${vt}VT_${kit}_nldm_${date}.lib*]
            if {[llength $found] != 1} {
                error "missing Liberty: $family ${vt}VT at $kit"
            }
            lappend files [lindex $found 0]
        }
    }
    foreach sram $kit_srams {
        lappend files $kit_nldm/$sram.lib
    }
    foreach file $files {
        if {![file readable $file]} {
            error "missing Liberty: $file"
        }
        read_liberty $file
    }
}
