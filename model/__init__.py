"""Reference model of Croaker-SRLR."""
