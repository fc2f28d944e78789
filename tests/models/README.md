Behavioral models of the kit cells that rtl/ instantiates. They serve simulation only, and synthesis and timing use the kit's own views.
