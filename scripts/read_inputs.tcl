proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "ERROR $name is not set"
      exit 1
    }
  }
}

proc require_files {paths} {
  foreach path $paths {
    if {![file readable $path]} {
      puts "ERROR missing input $path"
      exit 1
    }
  }
}

proc read_views {lefs libs} {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
