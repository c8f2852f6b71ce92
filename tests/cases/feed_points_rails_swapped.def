VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bergamot_sdhc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 357750 71550 ) ;
ROW ROW_0 asap7sc7p5t 2700 810 N DO 6525 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 2700 71010 N DO 6525 BY 1 STEP 54 0 ;
# The fault: each rail carries the other's M9 straps, so every feed point
# lands on a strap of the wrong rail.
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 2000 + SHAPE STRIPE ( 343875 801 ) ( 343875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 323875 801 ) ( 323875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 303875 801 ) ( 303875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 283875 801 ) ( 283875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 263875 801 ) ( 263875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 243875 801 ) ( 243875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 223875 801 ) ( 223875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 203875 801 ) ( 203875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 183875 801 ) ( 183875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 163875 801 ) ( 163875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 143875 801 ) ( 143875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 123875 801 ) ( 123875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 103875 801 ) ( 103875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 83875 801 ) ( 83875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 63875 801 ) ( 63875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 43875 801 ) ( 43875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 23875 801 ) ( 23875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 3875 801 ) ( 3875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 338875 801 ) ( 338875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 318875 801 ) ( 318875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 298875 801 ) ( 298875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 278875 801 ) ( 278875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 258875 801 ) ( 258875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 238875 801 ) ( 238875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 218875 801 ) ( 218875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 198875 801 ) ( 198875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 178875 801 ) ( 178875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 158875 801 ) ( 158875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 138875 801 ) ( 138875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 118875 801 ) ( 118875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 98875 801 ) ( 98875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 78875 801 ) ( 78875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 58875 801 ) ( 58875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 38875 801 ) ( 38875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 18875 801 ) ( 18875 71289 )
    ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 2000 + SHAPE STRIPE ( 353875 801 ) ( 353875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 333875 801 ) ( 333875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 313875 801 ) ( 313875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 293875 801 ) ( 293875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 273875 801 ) ( 273875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 253875 801 ) ( 253875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 233875 801 ) ( 233875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 213875 801 ) ( 213875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 193875 801 ) ( 193875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 173875 801 ) ( 173875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 153875 801 ) ( 153875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 133875 801 ) ( 133875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 113875 801 ) ( 113875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 93875 801 ) ( 93875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 73875 801 ) ( 73875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 53875 801 ) ( 53875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 33875 801 ) ( 33875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 13875 801 ) ( 13875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 348875 801 ) ( 348875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 328875 801 ) ( 328875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 308875 801 ) ( 308875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 288875 801 ) ( 288875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 268875 801 ) ( 268875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 248875 801 ) ( 248875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 228875 801 ) ( 228875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 208875 801 ) ( 208875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 188875 801 ) ( 188875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 168875 801 ) ( 168875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 148875 801 ) ( 148875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 128875 801 ) ( 128875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 108875 801 ) ( 108875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 88875 801 ) ( 88875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 68875 801 ) ( 68875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 48875 801 ) ( 48875 71289 )
      NEW M9 2000 + SHAPE STRIPE ( 28875 801 ) ( 28875 71289 )
    ;
END SPECIALNETS
END DESIGN
