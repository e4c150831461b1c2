place_pin -pin_name gc_vld -layer M4 -location [list 141.696 60.0] -pin_size {0.3 0.024}
