# timing moves in the tags ignored, so stored estimates keep the phase of their own symbol
s/step = tag.get(key, 0)/step = 0/
