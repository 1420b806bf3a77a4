source $::env(ACL_TOP_FLOW)/stack_free.tcl
acl_top_clear_stacks vias
acl_top_feed_boxed_srams
