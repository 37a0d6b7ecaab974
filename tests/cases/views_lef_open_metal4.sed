# The abstract without its Metal4 obstruction
/^  OBS/,/^  END/{
  /LAYER Metal4 ;/{
    N
    d
  }
}
