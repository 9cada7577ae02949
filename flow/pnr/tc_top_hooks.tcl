# tree before repair
# At the top, setup repair after the tree had not passed its first iteration after 15 minutes,
# so the tree alone is legalized and written beside the stage's database, where the tree and a
# global route can be judged before repair ends. Unlegalized, the tree's delay buffers stand
# outside the rows and global routing stops (STT-0009).
proc tc_top_post_cts {} {
  detailed_placement -max_displacement {100 20}
  set tree [file rootname $::env(OUT)]_tree.odb
  write_db $tree
  puts "hooks: legalized tree before repair in $tree"
}
