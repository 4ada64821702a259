# ------------------------------------------------------------------
# four_state_no_reset.sed: reg_file.sv with s_axil_bvalid unreset
# ------------------------------------------------------------------

/if (!cfg_rst_n) begin/,/end else begin/{
/s_axil_bvalid *<= 1'b0;/d
}
