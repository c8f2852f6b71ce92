/^  OBS$/,/^  END$/{
  /^ *LAYER M5 ;$/,/RECT/d
}
