# Tie the scan input of chain 2's flop 800 (s3_data[8]) low, cutting the chain
s/\.SI(_013043_)/.SI(1'b0)/
# Take chain 6's flop 1500 (store[3][29]) out of the chain, one flop short
s/\.SI(_012904_)/.SI(_012909_)/
