# Flow settings by stage

# Floorplan
set row_site CoreSite
set macro_halo 10.0

# Scan
set scan_column_width 40.0
# The synchronizer wrappers name their first stage stage1.
set scan_first_stage_pattern {*stage1*}

# Placement
set place_density_margin 0.05

# Global route
# Leave room on every layer for the detailed router.
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3 TopMetal1 0.3}
