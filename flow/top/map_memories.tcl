# Register arrays as flops

# Map the small register arrays to flops before synth's memory passes, which repack pick_q,
# row_q, bank_sel_q and request_tag_q into wider words and drop constant columns of the search
# FIFO; the rtl check pairs registers by name and lost 458 of them to that.
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean
