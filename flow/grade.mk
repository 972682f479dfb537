# Speed grades

# clk_hi period and half period of each product, for the own checks
ifeq ($(GRADE),)
export CLK_HI_PERIOD = 11.111
else ifeq ($(GRADE),100)
export CLK_HI_PERIOD = 10.0
else
$(error GRADE is empty for the 90 MHz product or 100 for the 100 MHz grade, not $(GRADE))
endif

# The grade's final layout and its sign-off name
GRADE_NAME = mousebird_pca_$(GRADE)
GRADE_RESULTS = $(RESULTS)
GRADE_DEF = $(STAGES)/6_final.def
GRADE_GDS = $(RESULTS)/6_final.gds
