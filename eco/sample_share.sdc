# ECO revision: the sample interface takes 52% of the clk period outside the block
set ::sample_share 0.52
