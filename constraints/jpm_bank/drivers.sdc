# ----------------------------------------------------------------------
# drivers.sdc    bank port drivers and loads
# ----------------------------------------------------------------------

# Top buffers at the pins
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
