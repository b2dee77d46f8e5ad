# Bad timing abstract for the abstract check
# Each edit breaks the arcs of one group or clock, and the check must report every one of them.

# Move the hold arc of dl_tx_ready to the falling edge (dl_tx/hold)
/^    pin("dl_tx_ready")/,/^    }/s/timing_type : hold_rising;/timing_type : hold_falling;/

# Relate the interrupt outputs to the link clock (irq/output_max, irq/output_min)
/^    pin("irq_/,/^    }/s/related_pin : "fab_clk";/related_pin : "tl_clk";/

# Spoil the first number of each table of one write data bit (s_axi/setup, s_axi/hold)
/^    pin("s_axi_wdata\[0\]")/,/^    }/s/values("/values("x/

# Rename the late insertion arc of fab_clk (insertion/fab_clk)
/^    pin("fab_clk")/,/^    }/s/max_clock_tree_path/max_clock_tree_delay/
