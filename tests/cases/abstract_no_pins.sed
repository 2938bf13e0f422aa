/^  PIN /,/^  END /d
