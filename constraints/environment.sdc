# ==========================================================================
# environment.sdc : port drivers and loads (fF)
# ==========================================================================

# The block's own runs drive each input from a four-fold buffer.  The
# hand-off timing models leave it out (flow/views.tcl), since the model
# counts the driver's delay into every arc.
if {![info exists ::sdc_no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# The cache sits one block away
set_load 20 [get_ports {rc_req_valid rc_req_tag[*] rc_req_kind[*] rc_req_ref[*]
                        rc_req_quadrant[*] rc_req_comp[*] rc_req_row[*]
                        rc_req_group[*] rc_rsp_ready}]

set_load 10 [get_ports {res_valid res_data[*]}]
set_load 10 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set_load 10 [get_ports {scan_out[*]}]
