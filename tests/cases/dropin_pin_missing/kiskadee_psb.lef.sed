# No mbist_done
/^  PIN mbist_done$/,/^  END mbist_done$/d
