"""Reference model of the Lithophone-EFPGA fabric."""
