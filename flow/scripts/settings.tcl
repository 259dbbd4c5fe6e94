# Settings files

# Read make settings files, later files over earlier ones. Lines are comments or
# NAME = value assignments, with or without export and ?=.
proc read_settings {paths} {
  set ::settings [dict create]
  foreach path $paths {
    if {[catch {open $path} channel]} {
      error "cannot read $path"
    }
    foreach line [split [read $channel] \n] {
      if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set ::settings $name $value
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
  set value [dict get $::settings $name]
  while {[regexp {\$\(([A-Z_]+)\)} $value -> inner]} {
    if {[dict exists $::settings $inner] || [info exists ::env(SETTING_$inner)]} {
      set replacement [setting $inner]
    } elseif {[info exists ::env($inner)]} {
      set replacement $::env($inner)
    } else {
      error "no value for \$($inner) in $name"
    }
    regsub {\$\([A-Z_]+\)} $value $replacement value
  }
  return $value
}
