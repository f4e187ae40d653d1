library (hpt_slice_typical) {
  nom_voltage : 0.70;
  nom_temperature : 25.0;
}
