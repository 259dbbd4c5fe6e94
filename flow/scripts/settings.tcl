# Settings files

# Read make settings files, later files over earlier ones. Lines are comments or
# NAME = value assignments, with or without export and ?=. As in make, an
# environment variable wins over a ?= assignment, so that the folders that the
# Makefile derives from BUILD reach the scripts.
proc read_settings {paths} {
  set ::settings [dict create]
  set ::conditional [dict create]
  foreach path $paths {
    if {[catch {open $path} channel]} {
      error "cannot read $path"
    }
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(\??)=\s*(.*?)\s*$} $line -> name condition value]} {
        dict set ::settings $name $value
        dict set ::conditional $name [expr {$condition eq "?"}]
      } elseif {![regexp {^\s*(#.*)?$} $line]} {
        close $channel
        error "unparsed line in $path: $line"
      }
    }
    close $channel
  }
}

# Look up a setting, expanding $(NAME) from the settings or the environment. An
# environment variable SETTING_NAME takes the place of the file's value.
proc setting {name} {
  if {[info exists ::env(SETTING_$name)]} {
    return $::env(SETTING_$name)
  }
  if {![dict exists $::settings $name]} {
    error "no setting $name"
  }
  if {[dict get $::conditional $name] && [info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  set value [dict get $::settings $name]
  while {[regexp {\$\(([A-Z][A-Z0-9_]*)\)} $value -> inner]} {
    if {[dict exists $::settings $inner] || [info exists ::env(SETTING_$inner)]} {
      set replacement [setting $inner]
    } elseif {[info exists ::env($inner)]} {
      set replacement $::env($inner)
    } else {
      error "no value for \$($inner) in $name"
    }
    regsub {\$\([A-Z][A-Z0-9_]*\)} $value $replacement value
  }
  return $value
}
