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
