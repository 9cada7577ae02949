# buffer trees rebuilt on the final placement
# Global placement keeps the buffer trees of its timing-driven passes, built while cells still
# moved, and repair_design only mends their slew and length misses. Rebuilt for slack on the
# placed cells, they halve the total negative slack before setup repair.
proc tc_top_pre_repair {} {
  rsz::fully_rebuffer NULL
}
