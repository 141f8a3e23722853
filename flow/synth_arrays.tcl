# unpacked arrays to flops ahead of synthesis, so that each flop keeps its
# element's name: synthesis would first merge elements that are always read
# together into wider words and name the flops after those words
opt_expr
opt_clean
opt -nodffe -nosdff
wreduce
opt_clean
opt

# the memory passes of synthesis, less widening and read register merging
opt_mem
opt_mem_priority
opt_mem_feedback
memory_share
opt_clean
memory_collect
memory_map
opt_clean
