# first P2 symbol of a frame interpolated from the store, as before the hold rule
s/holding = p2 and bool(tag\["frame_start"\])/holding = False/
