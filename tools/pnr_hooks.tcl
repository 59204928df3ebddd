# Router settings beyond OpenROAD's commands

# Build each tree as early as it can be: the chip's own balancing delays
# the lane taps and the top's tree onto one another afterwards, and holds
# are repaired with margin. Without this the top's tree waited 224 ps for
# a later tree (CTS-0957).
set ::pnr_cts_options {-no_tree_balance}
