library (hpt_slice_fast) {
  nom_voltage : 0.77;
  nom_temperature : 0.0;
}
