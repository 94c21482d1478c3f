# drops every scope and variable whose name starts with an underscore, and
# their value changes, as Verilator dumps without --trace-underscore
!defined && /^ *\$scope/ {
  if (skipped || substr($3, 1, 1) == "_") {
    skipped++
    next
  }
}
!defined && /^ *\$upscope/ && skipped {
  skipped--
  next
}
!defined && /^ *\$var/ {
  if (skipped || substr($5, 1, 1) == "_")
    next
  kept[$4] = 1
}
!defined {
  if (/\$enddefinitions/)
    defined = 1
  print
  next
}
/^[#$]/ {
  print
  next
}
/^[br]/ {
  if ($2 in kept)
    print
  next
}
substr($0, 2) in kept {
  print
}
