/^set_case_analysis 0 \[get_pins {.*\/SE}\]$/d
