# Result line of each case of a bench that runs its cases in one simulation
/^case [^ ]+$/ {
  name = $2
  order[++count] = name
  result[name] = "FAIL"
}
/^case [^ ]+ passed$/ {
  result[$2] = "pass"
}
/^BENCH (PASS|FAIL)/ && !/watchdog/ {
  verdict = $2
}
END {
  failed = 0
  for (i = 1; i <= count; i++) {
    printf "case %-20s %s\n", order[i], result[order[i]]
    if (result[order[i]] != "pass") failed = 1
  }

  # A failed check outside every case still fails the bench.
  if (verdict == "FAIL" && !failed) printf "case %-20s FAIL\n", "outside_cases"
  if (verdict == "") print "unfinished: the simulation stopped in case " name " (see " logfile ")"
  else print "end of bench"
}
