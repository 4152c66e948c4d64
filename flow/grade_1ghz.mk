# synthesis to RVT and LVT alone
export SYNTH_VT := RVT LVT
