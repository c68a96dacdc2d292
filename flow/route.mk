# fill
# The kit's decap cells break M1.b beside some cells, so only plain fill is used.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
