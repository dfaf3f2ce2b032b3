# Settings and failures of the survey sessions

proc fail {message} {
  puts "FAIL survey: $message"
  exit 1
}

proc setting {variable {default ""}} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  if {$default eq ""} {
    fail "$variable is not set"
  }
  return $default
}

proc input_file {variable} {
  set path [setting $variable]
  if {![file readable $path]} {
    fail "$variable: cannot read $path"
  }
  return $path
}

# Liberty of one corner, the database and the SDC with propagated clocks
proc load_survey_design {corner} {
  if {[catch {liberty_files $corner} libraries]} {
    fail $libraries
  }
  foreach lib $libraries {
    read_liberty $lib
  }
  read_db [input_file SURVEY_DB]
  set ::clock_tree_built 1
  read_sdc [input_file SURVEY_SDC]
  set_propagated_clock [all_clocks]
}
