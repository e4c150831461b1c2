set ::LVL(util) 0.60
set ::LVL(sig_layers) M2-M6
dict set top sig_layers M2-M8
dict set top channel 12.0
