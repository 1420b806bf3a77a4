read_db $::env(IMAGE_ODB)

set options {}
foreach setting {
    {Nets/* false}
    {Instances/Physical/* false}
    {Misc/Instances/Names false}
    {{Misc/Scale bar} true}
} {
    lappend options -display_option $setting
}

if {$::env(IMAGE_KIND) eq "congestion"} {
    # The map comes from the router's own data, so the route is redone in this session with
    # the flow's layers and adjustment. A congested route is kept, so that it still gives a map.
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
    global_route -allow_congestion -congestion_iterations 5 \
        -congestion_report_file [file rootname $::env(IMAGE_PNG)].rpt
    foreach setting {
        {Layers/* false}
        {{Heat Maps/Routing Congestion} true}
    } {
        lappend options -display_option $setting
    }
} else {
    foreach setting {
        {Layers/M1 false}
        {Layers/M2 false}
        {Nets/Power true}
        {Nets/Ground true}
    } {
        lappend options -display_option $setting
    }
}

# The GUI's own session writes no image on a machine without a display, so the picture is
# taken in batch, where save_image takes the display settings as options.
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
