Behavioral models of the kit cells that rtl/ instantiates, for simulation only; synthesis and timing use the kit's own views.
