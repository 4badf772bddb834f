# A change to the derivative that the stage must refuse
# The gate's second input leaves its net and goes nowhere, so the input of _112933_ is left open.
disconnect _112933_ B
