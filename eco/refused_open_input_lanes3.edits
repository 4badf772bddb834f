# A change to the derivative that the stage must refuse
# The gate's second input leaves its net and goes nowhere, so the input of _112862_ is left open.
disconnect _112862_ B
