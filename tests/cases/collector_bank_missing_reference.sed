s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_tracker.missing_register\/CLK}]/
