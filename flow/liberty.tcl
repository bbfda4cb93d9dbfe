proc liberty_files {corner flavors} {
  global lib_dir build_dir cell_lib_groups macro_libs
  set copy_dir $build_dir/lib
  file mkdir $copy_dir
  set files {}
  foreach flavor $flavors {
    foreach {group date kind} $cell_lib_groups {
      set name asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib
      if {$kind eq "lib"} {
        lappend files $lib_dir/$name
        continue
      }
      # the kit ships these compressed; tools read a copy under build
      set copy $copy_dir/$name
      if {![file exists $copy] || [file mtime $copy] < [file mtime $lib_dir/$name.gz]} {
        exec gzip -dc $lib_dir/$name.gz > $copy.partial
        file rename -force $copy.partial $copy
      }
      lappend files $copy
    }
  }
  return [concat $files $macro_libs]
}
