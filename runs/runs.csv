run,level,rtl,stage reached,setup wns ps,setup tns ps,hold wns ps,route overflow,drc count,cell area um2,cells,utilization placed pct,notes
first_placement,collector_bank,7dd487a,legal global placement,34.7,0.0,17.5,not routed,not routed,4077.9,23432,60.9,N_ENTRIES 48; ideal clocks; placement parasitics
first_placement,zorilla_rsp,c5464a3,synthesis,-894,,,not routed,not routed,,26102,,hresetn to hreadyout through the synchronizer's clear under a 1.25 ns reset bound; bound moved to the registers
first_placement,zorilla_rsp,feb7185,legal global placement,89.8,0.0,17.3,not routed,not routed,7059.5,43144,22.7,banks by the abstract of the placed bank (estimate)
ci_placement,collector_bank,552465a,legal global placement,23.4,0.0,17.6,not routed,not routed,4181.8,24402,60.6,N_ENTRIES 48; base utilization 50.8%; SLVT 0.1%
ci_placement,zorilla_rsp,552465a,legal global placement,57.3,0.0,16.9,not routed,not routed,7029.8,42841,22.6,banks by the abstract of the placed bank (estimate); SLVT 0.6%
chains_by_the_pins,collector_bank,552465a,legal global placement,18.3,0.0,17.1,not routed,not routed,4181.4,24397,60.6,chains start and end by the scan pins
chains_by_the_pins,zorilla_rsp,552465a,legal global placement,85.3,0.0,16.9,not routed,not routed,7033.4,42896,22.7,void: timed with the bank views of the previous bank placement
consistent_views,zorilla_rsp,552465a,legal global placement,42.2,0.0,17.0,not routed,not routed,7059.8,43245,22.7,bank views rebuilt from its current placement; same result from a fresh clone; worst path pass_out[298]
