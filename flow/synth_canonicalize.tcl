# Synthesis canonicalization hook

# Map unpacked arrays to flip-flops
# Each element becomes a register of its own under the array's name. Left
# to memory_share, the elements are packed into wide memory words, and the
# flip-flops are named after the word.
memory_collect
memory_map

# Keep the collars' copies of the BIST broadcast
# Every memory has a collar whose registers drive only that memory's pins
# and compare. They hold the same values in all eleven collars, and
# opt_merge would leave one of each to drive all eleven memories across
# the die.
setattr -set keep 1 {smar_bist_collar$*/t:$*dff*}
