control_model.patch
control_rtl.patch
control_tb.patch
line_recovery_model.patch
line_recovery_rtl.patch
recovery_tb.patch
ring_reset_rtl.patch
frame_late_rtl.patch
cases_readme.patch
frame_late_model.patch
frame_late_tb.patch
frame_late_readme.patch
frame_owed_rtl.patch
frame_owed_model.patch
frame_owed_tb.patch
frame_owed_readme.patch
