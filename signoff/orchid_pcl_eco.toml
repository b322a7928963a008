# ----------------------------------------------------------------------------
# orchid_pcl_eco.toml
# Sign-off configuration of the margin ECO of release 1.1
# ----------------------------------------------------------------------------

# The ECO's database is judged with every check and limit of the base one.
# make signoff passes the ECO's final folder as -D final.
include = "signoff/orchid_pcl.toml"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------

# Only swaps and hold buffers may differ from the base routed database.
# Each hold buffer takes the place of a run of filler and decap cells near
# its endpoint, which the check does not count as start cells.
[frozen]
start = "build/final/6_final.odb"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make handoff builds them from the ECO's routed database, and make views
# copies them into views/ for the line card top.
[[rebuilt]]
committed = "views/orchid_pcl.lef"
built     = "$handoff/orchid_pcl.lef"

[[rebuilt]]
committed = "views/orchid_pcl_*.lib"
built     = "$handoff/orchid_pcl_*.lib"

# ----------------------------------------------------------------------------
# Margin goals
# ----------------------------------------------------------------------------

# Hold at FF and setup at SS in every mode leave 10 ps for flat timing at
# the line card top, which has read hold inside a block 4 to 6 ps worse.
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_mbist_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_mbist_SS_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0.010
