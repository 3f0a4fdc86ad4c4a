control_model.patch
control_rtl.patch
control_tb.patch
ring_reset_rtl.patch
