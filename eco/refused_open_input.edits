# A change that the stage must refuse
# The gate's input leaves its net and goes nowhere, so the input of _119511_ is left open.
disconnect _119511_ A2
