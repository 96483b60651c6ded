# every pin left out
/^  PIN /,/^  END /d
