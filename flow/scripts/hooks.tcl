# Hooks of the layout tool

# Run a step that only the layout tool has
# Such a step stands in the hook folder that the make include names. Without a hook
# folder the step is left out with a note, so that the flow still runs on plain
# OpenROAD. A named hook that is missing stops the stage.
proc run_hook {name} {
  set folder [env_or HOOK_DIR ""]
  if {$folder eq ""} {
    puts "hook $name: no hook folder, step left out"
    return
  }
  set script $folder/$name.tcl
  if {![file exists $script]} {
    error "hook $name: $script is missing"
  }
  uplevel #0 [list source $script]
}
