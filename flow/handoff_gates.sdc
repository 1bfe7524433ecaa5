# CLOCK GATES IN SHIFT
# With SE held at 1 by scan_en, OpenSTA turns off the only rising CLK to GCLK arc of the kit's
# clock gates, a timing group without a condition beside a falling one under ENA + !ENA*SE, and
# every register behind a gate goes untimed. SE of each gate is held at 0 instead, so the gate
# passes both edges as in func. The timer warns once for each of these pins, since the case
# overrides the 1 from scan_en.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter is_clock_gate *] -filter "name == SE"]
