# Extraction with the flow's nominal rules, and the slow and fast corners
# scaled as sign-off scales them: ECO_RC_SLOW and ECO_RC_FAST give the
# resistance and capacitance factors. Each adjust_rc scales the extracted
# values, not the last scaled ones.
proc write_eco_spefs {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::out/${name}_typ.spef
  foreach corner {slow fast} {
    lassign $::env(ECO_RC_[string toupper $corner]) res cap
    adjust_rc -res_factor $res -cc_factor $cap -gndc_factor $cap
    write_spef $::out/${name}_$corner.spef
  }
  read_spef -corner slow $::out/${name}_slow.spef
  read_spef -corner fast $::out/${name}_fast.spef
}
